# ===========================================================================
# check_targets.mk : target check against bad floorplan inputs
# ===========================================================================

TEST_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TEST_CASES    := $(TEST_ROOT)/tests/cases
TEST_OUT      := $(TEST_ROOT)/build/scan/check_targets_test
CHECK_TARGETS  = $(TEST_ROOT)/scripts/check_targets.tcl
CHECK_EXE     ?= openroad
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

# Targets by case. The small test designs fill 17.6% of their core, so
# the narrow range passes them when placed and fails them at the floorplan.
TARGETS_BLOCK  := UTILIZATION_RANGE="48.0 56.0" UTILIZATION_PLACED_MAX=64.0
TARGETS_NARROW := UTILIZATION_RANGE="10.0 16.0" UTILIZATION_PLACED_MAX=20.0
TARGETS_UNSET  := UTILIZATION_RANGE="48.0 56.0"

# check_case NAME SETTINGS DESIGN FAILS PASSES TARGETS runs one case with
# only the targets given. It must fail exactly on its own check and pass
# the one that another case breaks, so a check that stopped reading its
# input or its targets shows here.
check_case = log=$(TEST_OUT)/$(1).log; \
  env -u UTILIZATION_RANGE -u UTILIZATION_PLACED_MAX -u CHECK_STAGE $(6) \
    CHECK_CONFIG=$(2) CHECK_DEF=$(3) $(CHECK_EXE) -exit -no_splash -no_init \
    $(CHECK_TARGETS) > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q "^FAIL  $(4) " $$log && grep -q "^PASS  $(5) " $$log; then \
    passed=$$((passed + 1)); echo "check_targets $(1): fails on $(4) as it should"; \
  else \
    failed=$$((failed + 1)); echo "check_targets $(1): exit $$status, see $$log"; \
  fi

CONFIG_BLOCK := $(TEST_ROOT)/flow/config.mk
CONFIG_LAYER := $(TEST_CASES)/check_targets_layer.mk
DEF_SMALL    := $(TEST_CASES)/check_targets_small.def
DEF_R90      := $(TEST_CASES)/check_targets_r90.def
DEF_SPARE    := $(TEST_CASES)/check_targets_spare.def

.PHONY: check-targets-test
check-targets-test:
	@mkdir -p $(TEST_OUT)
	@passed=0; failed=0; \
	$(call check_case,layer,$(CONFIG_LAYER),$(DEF_SMALL),routing_layer,macro_orient,$(TARGETS_BLOCK)); \
	$(call check_case,orient,$(CONFIG_BLOCK),$(DEF_R90),macro_orient,routing_layer,$(TARGETS_BLOCK)); \
	$(call check_case,spare,$(CONFIG_BLOCK),$(DEF_SPARE),spare_flops,routing_layer,$(TARGETS_BLOCK)); \
	$(call check_case,ceiling,$(CONFIG_BLOCK),$(DEF_SMALL),scan_chains,utilization,$(TARGETS_NARROW)); \
	$(call check_case,floorplan,$(CONFIG_BLOCK),$(DEF_SMALL),utilization,routing_layer,$(TARGETS_NARROW) CHECK_STAGE=floorplan); \
	$(call check_case,unset,$(CONFIG_BLOCK),$(DEF_SMALL),targets,settings,$(TARGETS_UNSET)); \
	echo "check_targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
