# ===========================================================================
# checks_tools.mk : simulator rules of the four-state reset check
# ===========================================================================

SIMULATOR   ?= poppy
XCHECK_SEED ?= 1

# Four-state run from the root of the tree whose RTL it checks, where the
# file lists point. A patched copy of the tree can stand in for the root.
XCHECK_TREE ?= $(CHECKS_ROOT)
XCHECK_RUN = cd $(XCHECK_TREE) && $(SIMULATOR) sim --threads 4 --seed $(XCHECK_SEED) --top reset_xcheck \
  -f rtl/models.f

.PHONY: check-reset-x selftest-reset-x

check-reset-x:
	@mkdir -p $(CHECKS_OUT)
	@$(XCHECK_RUN) -f rtl/rtl.f $(CHECKS_SCRIPTS)/reset_xcheck.sv > $(CHECKS_OUT)/reset_xcheck.log 2>&1; \
	  status=$$?; $(CHECKS_SHOW) $(CHECKS_OUT)/reset_xcheck.log; exit $$status

# The divider without its reset replaces the real one in the file list
selftest-reset-x:
	@mkdir -p $(CHECKS_OUT)/selftest
	@sed 's#^rtl/rpf_clock_divider.sv$$#tests/cases/reset_xcheck_divider.sv#' \
	  $(CHECKS_ROOT)/rtl/rtl.f > $(CHECKS_OUT)/selftest/reset_xcheck.f
	@passed=0; failed=0; $(CHECKS_EXPECT); \
	expect reset_xcheck ctl_phase lkp_hit \
	  sh -c "$(XCHECK_RUN) -f $(CHECKS_OUT)/selftest/reset_xcheck.f scripts/reset_xcheck.sv"; \
	echo "selftest-reset-x: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Testbench runs in the simulator
# ---------------------------------------------------------------------------

# Every run that design.json lists, each with its own log
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("$(CHECKS_ROOT)/design.json"))["bench"]["plusargs"]))')

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(CHECKS_OUT)/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  log=$(CHECKS_OUT)/bench/$$name.log; \
	  (cd $(CHECKS_ROOT) && $(SIMULATOR) sim --threads 4 --top menkib_rpf_tb \
	    -f rtl/models.f -f rtl/rtl.f -f tb/bench.f $$(echo $$run | tr ',' ' ')) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run, see $$log"; \
	  fi; \
	done; \
	echo "bench-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
