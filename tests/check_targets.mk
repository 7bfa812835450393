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

# Each case must fail exactly on its own check and pass the one that the
# other case breaks, so a check that stopped reading its input shows here.
#   case        settings                           design                    fails          passes
CASE_layer   := $(TEST_CASES)/check_targets_layer.mk $(TEST_CASES)/check_targets_small.def routing_layer macro_orient
CASE_orient  := $(TEST_ROOT)/flow/config.mk          $(TEST_CASES)/check_targets_r90.def   macro_orient  routing_layer
CASE_spare   := $(TEST_ROOT)/flow/config.mk          $(TEST_CASES)/check_targets_spare.def spare_flops   routing_layer

.PHONY: check-targets-test
check-targets-test:
	@mkdir -p $(TEST_OUT)
	@passed=0; failed=0; \
	for name in layer orient spare; do \
	  case $$name in \
	    layer)  set -- $(CASE_layer) ;; \
	    orient) set -- $(CASE_orient) ;; \
	    spare)  set -- $(CASE_spare) ;; \
	  esac; \
	  log=$(TEST_OUT)/$$name.log; \
	  CHECK_CONFIG=$$1 CHECK_DEF=$$2 $(CHECK_EXE) -exit -no_splash -no_init \
	    $(CHECK_TARGETS) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$3 " $$log && grep -q "^PASS  $$4 " $$log; then \
	    passed=$$((passed + 1)); echo "check_targets $$name: fails on $$3 as it should"; \
	  else \
	    failed=$$((failed + 1)); echo "check_targets $$name: exit $$status, see $$log"; \
	  fi; \
	done; \
	echo "check_targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
