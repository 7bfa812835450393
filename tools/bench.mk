# ===========================================================================
# bench.mk : random bench seeds in the simulator
# ===========================================================================

BENCH_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_CASES  := $(BENCH_ROOT)/tests/cases
BENCH_OUT    ?= $(BENCH_ROOT)/build/bench/seeds
BENCH_MODEL  ?= $(BENCH_ROOT)/tb/rpf_ref_model.sv
BENCH_SEEDS  ?= $(shell seq 1 20)
BENCH_LIMIT  ?= 300
SIMULATOR    ?= poppy

# One run of the random test, from the root of the tree, with the model
# given by BENCH_MODEL in place of the tree's own
BENCH_RUN = cd $(BENCH_ROOT) && timeout $(BENCH_LIMIT) $(SIMULATOR) sim --threads 4 \
  --top menkib_rpf_tb -f rtl/models.f -f rtl/rtl.f -f $(BENCH_OUT)/bench.f +test=random

.PHONY: bench-seeds bench-seeds-selftest

# A seed passes when its run exits 0, ends with BENCH PASS and prints no
# BENCH FAIL, and its RETURNS line shows no return left open at the end or
# discarded open by a core reset. A missing or unparsed line fails.
bench-seeds:
	@mkdir -p $(BENCH_OUT)
	@sed 's#^tb/rpf_ref_model.sv$$#$(BENCH_MODEL)#' $(BENCH_ROOT)/tb/bench.f > $(BENCH_OUT)/bench.f
	@printf 'seed\tstatus\tjudged_again\tunknown\topen\tlost_open\n' > $(BENCH_OUT)/seeds.tsv
	@passed=0; failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(BENCH_OUT)/seed$$seed.log; \
	  ( $(BENCH_RUN) +seed=$$seed ) > $$log 2>&1; status=$$?; \
	  returns=$$(grep -E '^RETURNS judged_again=[0-9]+ unknown=[0-9]+ open=[0-9]+ lost_open=[0-9]+ ' $$log | tail -1); \
	  again=$$(echo "$$returns" | sed -n 's/.*judged_again=\([0-9]*\).*/\1/p'); \
	  unknown=$$(echo "$$returns" | sed -n 's/.* unknown=\([0-9]*\).*/\1/p'); \
	  open=$$(echo "$$returns" | sed -n 's/.* open=\([0-9]*\).*/\1/p'); \
	  lost=$$(echo "$$returns" | sed -n 's/.* lost_open=\([0-9]*\).*/\1/p'); \
	  reason=""; \
	  if [ $$status -eq 124 ]; then reason="timed out after $(BENCH_LIMIT) s"; \
	  elif [ $$status -ne 0 ]; then reason="exit $$status"; \
	  elif grep -q "BENCH FAIL" $$log; then reason="$$(grep -m1 'BENCH FAIL' $$log)"; \
	  elif [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then reason="no BENCH PASS at the end"; \
	  elif [ -z "$$open" ] || [ -z "$$lost" ]; then reason="no RETURNS line"; \
	  elif [ $$open -ne 0 ]; then reason="$$open returns open at the end"; \
	  elif [ $$lost -ne 0 ]; then reason="$$lost returns open at a core reset"; \
	  fi; \
	  if [ -z "$$reason" ]; then \
	    passed=$$((passed + 1)); \
	    echo "PASS  seed=$$seed judged again $$again, unknown $$unknown, open 0"; \
	    printf '%s\tPASS\t%s\t%s\t%s\t%s\n' $$seed $$again $$unknown $$open $$lost >> $(BENCH_OUT)/seeds.tsv; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  seed=$$seed $$reason, see $$log"; \
	    printf '%s\tFAIL\t%s\t%s\t%s\t%s\n' $$seed "$${again:--}" "$${unknown:--}" "$${open:--}" "$${lost:--}" \
	      >> $(BENCH_OUT)/seeds.tsv; \
	  fi; \
	done; \
	echo "bench-seeds: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(BENCH_SEEDS))

# Each planted model defect must make bench-seeds fail on its own reason
# while other seeds still pass, so a target that stopped judging the runs
# cannot pass here.
#   case                  reason in the FAIL lines
BENCH_SELFTEST := bench_no_settle:returns.open.at.the.end bench_probe_inverted:BENCH.FAIL

bench-seeds-selftest:
	@passed=0; failed=0; \
	for entry in $(BENCH_SELFTEST); do \
	  name=$${entry%%:*}; reason=$$(echo $${entry#*:} | tr '.' ' '); \
	  out=$(BENCH_OUT)/selftest/$$name; \
	  mkdir -p $$out; \
	  patch -s -o $$out/rpf_ref_model.sv $(BENCH_ROOT)/tb/rpf_ref_model.sv $(BENCH_CASES)/$$name.patch \
	    || { failed=$$((failed + 1)); echo "$$name: the defect does not apply"; continue; }; \
	  $(MAKE) --no-print-directory -f $(BENCH_ROOT)/tools/bench.mk bench-seeds \
	    BENCH_OUT=$$out BENCH_MODEL=$$out/rpf_ref_model.sv > $$out/bench-seeds.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  seed=[0-9]* .*$$reason" $$out/bench-seeds.log \
	     && grep -q "^PASS  seed=" $$out/bench-seeds.log; then \
	    passed=$$((passed + 1)); \
	    echo "$$name: bench-seeds fails on '$$reason' as it should ($$(grep -c '^FAIL  ' $$out/bench-seeds.log) seeds)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: exit $$status without the expected lines, see $$out/bench-seeds.log"; \
	  fi; \
	done; \
	echo "bench-seeds-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
