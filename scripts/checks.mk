# ===========================================================================
# checks.mk : clock, area, hold, threshold and reset checks
# ===========================================================================

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_SCRIPTS  := $(CHECKS_ROOT)/scripts
CHECKS_CASES    := $(CHECKS_ROOT)/tests/cases
CHECKS_GRADE    := $(CHECKS_ROOT)/$(or $(GRADE_DIR),build)
CHECKS_OUT      := $(CHECKS_GRADE)/checks
CHECKS_RESULTS  ?= $(CHECKS_GRADE)/flow/results/asap7/menkib_rpf/base
CHECKS_OPENROAD ?= openroad
CHECKS_STA      ?= sta
CHECKS_FLAGS    := -no_init -no_splash -exit
FLOW_HOME       ?= /opt/orfs/flow
export FLOW_HOME

# ---------------------------------------------------------------------------
# Designs by stage
# ---------------------------------------------------------------------------

CHECK_FLOORPLAN_DEF ?= $(CHECKS_RESULTS)/2_floorplan.def
CHECK_SYNTH_REPORT  ?= $(CHECKS_GRADE)/flow/synth/units.rpt
CHECK_CLOCK_DEF     ?= $(CHECKS_RESULTS)/4_cts.def
CHECK_CLOCK_SPEF    ?=
CHECK_FINAL_DEF     ?= $(CHECKS_RESULTS)/6_final.def

.PHONY: checks checks-selftest check-utilization check-utilization-routed clock-report check-hold-buffers \
  check-vt-share selftest-layout-checks

checks: check-utilization check-utilization-routed clock-report check-hold-buffers check-vt-share check-reset-x

checks-selftest: selftest-layout-checks selftest-reset-x

# ---------------------------------------------------------------------------
# Runs on the design
# ---------------------------------------------------------------------------

# Every script prints PASS and FAIL lines and a closing count, which are
# shown here, and the whole output is kept in the log.
CHECKS_SHOW = grep -E '^(PASS|FAIL)  |: [0-9]+ failed$$'

# The starting utilization is judged at the floorplan, and the routed
# figures with and without spare cells and decap are reported
check-utilization:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_STAGE=floorplan CHECK_SYNTH_REPORT=$(CHECK_SYNTH_REPORT) \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_utilization.tcl \
	  > $(CHECKS_OUT)/utilization.log 2>&1; status=$$?; \
	  $(CHECKS_SHOW) $(CHECKS_OUT)/utilization.log; exit $$status

check-utilization-routed:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_STAGE=routed CHECK_SYNTH_REPORT=$(CHECK_SYNTH_REPORT) \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_utilization.tcl \
	  > $(CHECKS_OUT)/utilization_routed.log 2>&1; status=$$?; \
	  $(CHECKS_SHOW) $(CHECKS_OUT)/utilization_routed.log; exit $$status

# The report is also kept for hand-off
clock-report:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHECK_CLOCK_DEF) CHECK_SPEF=$(CHECK_CLOCK_SPEF) \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/clock_report.tcl \
	  > $(CHECKS_OUT)/clock_report.log 2>&1; status=$$?; \
	  $(CHECKS_SHOW) $(CHECKS_OUT)/clock_report.log | tee $(CHECKS_OUT)/clock_report.rpt; \
	  exit $$status

check-hold-buffers:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHECK_FINAL_DEF) \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_hold_buffers.tcl \
	  > $(CHECKS_OUT)/hold_buffers.log 2>&1; status=$$?; \
	  $(CHECKS_SHOW) $(CHECKS_OUT)/hold_buffers.log; exit $$status

check-vt-share:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DEF=$(CHECK_FINAL_DEF) \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_vt_share.tcl \
	  > $(CHECKS_OUT)/vt_share.log 2>&1; status=$$?; \
	  $(CHECKS_SHOW) $(CHECKS_OUT)/vt_share.log; exit $$status

# ---------------------------------------------------------------------------
# Self tests
# ---------------------------------------------------------------------------

# expect NAME FAILS PASSES SETTINGS... COMMAND... runs a check on a bad
# input. It must exit non-zero, fail on FAILS and still pass PASSES, so a
# check that stopped reading its input cannot pass here.
CHECKS_EXPECT = expect() { \
  name=$$1; fails=$$2; passes=$$3; shift 3; \
  log=$(CHECKS_OUT)/selftest/$$name.log; \
  env "$$@" > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -Eq "^FAIL  $$fails " $$log \
     && grep -Eq "^PASS  $$passes " $$log; then \
    passed=$$((passed + 1)); echo "$$name: fails on $$fails as it should"; \
  else \
    failed=$$((failed + 1)); echo "$$name: exit $$status without the expected lines, see $$log"; \
  fi; \
}

selftest-layout-checks:
	@mkdir -p $(CHECKS_OUT)/selftest
	@passed=0; failed=0; $(CHECKS_EXPECT); \
	expect utilization utilization core_area \
	  UTILIZATION_TARGET=52.0 UTILIZATION_RANGE="48.0 56.0" \
	  CHECK_DEF=$(CHECKS_CASES)/utilization_full.def CHECK_STAGE=floorplan \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_utilization.tcl; \
	expect utilization_unset targets design \
	  -u UTILIZATION_TARGET -u UTILIZATION_RANGE \
	  CHECK_DEF=$(CHECKS_CASES)/utilization_full.def CHECK_STAGE=floorplan \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_utilization.tcl; \
	expect clock_report 'bank2 +latency_max' 'bank0 +latency_max' \
	  CHECK_NETLIST=$(CHECKS_CASES)/clock_report_deep.v \
	  CHECK_SDC=$(CHECKS_CASES)/clock_report_deep.sdc \
	  $(CHECKS_STA) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/clock_report.tcl; \
	expect hold_buffers hold_share standard_cells \
	  CHECK_NETLIST=$(CHECKS_CASES)/hold_buffers_share.v \
	  $(CHECKS_STA) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_hold_buffers.tcl; \
	expect vt_share slvt_share standard_cells \
	  CHECK_DEF=$(CHECKS_CASES)/vt_share_slvt.def \
	  $(CHECKS_OPENROAD) $(CHECKS_FLAGS) $(CHECKS_SCRIPTS)/check_vt_share.tcl; \
	expect level_above 'slow +lookup +setup_out' 'slow +l2 +setup_in' \
	  tclsh $(CHECKS_SCRIPTS)/level_above_compare.tcl $(CHECKS_CASES)/level_above; \
	echo "selftest-layout-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include $(CHECKS_ROOT)/tools/checks_tools.mk
