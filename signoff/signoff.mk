# ===========================================================================
# signoff.mk : sign-off runs and the floorplan target check
# ===========================================================================

SIGNOFF_CONFIG = signoff/menkib_rpf.toml
PLACED_DEF     = build/flow/results/asap7/menkib_rpf/base/3_place.def

.PHONY: ci-signoff ci-early check-targets check-targets-selftest signoff-run signoff-record

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants on every landing
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# Floorplan and scan targets on the placed layout
check-targets: place
	$(MAKE) --no-print-directory check-utilization
	CHECK_DEF=$(CURDIR)/$(PLACED_DEF) openroad -exit -no_splash -no_init scripts/check_targets.tcl

check-targets-selftest:
	$(MAKE) --no-print-directory -f tests/check_targets.mk check-targets-test

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds the block to its views, and releases 1.0 and 1.3.1 from their
# commits beside it, then runs the own checks on each routed layout and its
# views, and the whole sign-off of each. The bump feed points must be those
# that the committed signoff/bumps.toml holds, or the drop analysis would
# read another grid. SIGNOFF_FLAGS passes --record for a release.
SIGNOFF_RESULTS = build/flow/results/asap7/menkib_rpf/base
SIGNOFF_FLAGS   =

.PHONY: signoff signoff-builds scan-shift bumps-current signoff-verdict-selftest
# A failing step does not stop the run: every step is judged, and the last
# line gives one verdict over them all (scripts/signoff_verdict.py). A
# failed step is named by the key of its pending row, where it has one.
SIGNOFF_R131_CONFIG = signoff/menkib_rpf_eco_all.toml

# signoff_step KEY COMMAND and signoff_run KEY CONFIG FLAGS record a failed
# step, and a sign-off run that ends SIGNOFF OPEN, for the verdict
signoff_step = $(2) || failed="$$failed $(1)"
signoff_run  = signoff run $(2) $(3) > build/signoff_$(1).out 2>&1; status=$$?; tail -45 build/signoff_$(1).out; \
  if [ $$status -ne 0 ]; then failed="$$failed $(1)"; \
  elif tail -1 build/signoff_$(1).out | grep -q '^SIGNOFF OPEN'; then \
    checks=$$(tail -1 build/signoff_$(1).out | sed -n 's/.*; open: \([^;]*\).*/\1/p' | tr -d ' '); \
    opened="$$opened --open $(basename $(notdir $(2))):$$checks"; fi

# The three builds are independent and run side by side, each with its own
# log. MAKEFLAGS is cleared so that no build takes the others' job slots.
signoff-builds:
	@mkdir -p build
	@( MAKEFLAGS= $(MAKE) --no-print-directory r10 > build/build_r10.out 2>&1; echo $$? > build/build_r10.status ) & \
	( MAKEFLAGS= $(MAKE) --no-print-directory r131 > build/build_r131.out 2>&1; echo $$? > build/build_r131.status ) & \
	( MAKEFLAGS= $(MAKE) --no-print-directory views synth > build/build_block.out 2>&1; echo $$? > build/build_block.status ) & \
	wait; status=0; \
	for name in block r131 r10; do \
	  echo "build $$name: exit $$(cat build/build_$$name.status)"; \
	  if [ "$$(cat build/build_$$name.status)" != 0 ]; then tail -20 build/build_$$name.out; status=1; fi; \
	done; exit $$status

signoff: signoff-builds
	$(MAKE) --no-print-directory bumps-current
	@mkdir -p build; failed=""; opened=""; \
	$(call signoff_step,checks,$(MAKE) --no-print-directory checks \
	  CHECK_FINAL_DEF=$(CURDIR)/$(SIGNOFF_RESULTS)/6_final.def \
	  CHECK_CLOCK_DEF=$(CURDIR)/$(SIGNOFF_RESULTS)/6_final.def \
	  CHECK_CLOCK_SPEF=$(CURDIR)/build/views/menkib_rpf.spef); \
	$(call signoff_step,scan-shift,$(MAKE) --no-print-directory scan-shift); \
	$(call signoff_step,level-above,$(MAKE) --no-print-directory level-above); \
	$(call signoff_step,tree-check,$(MAKE) --no-print-directory tree-check); \
	$(call signoff_run,block,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS)); \
	$(call signoff_step,eco13,$(MAKE) --no-print-directory eco13-attempt); \
	$(call signoff_step,eco13_return_off_setup_slow,$(MAKE) --no-print-directory eco13-attempt-slack); \
	$(call signoff_step,r131-checks,$(MAKE) --no-print-directory r131-checks); \
	$(call signoff_step,counter-proof,$(MAKE) --no-print-directory counter-proof); \
	$(call signoff_run,r131,$(SIGNOFF_R131_CONFIG),$(SIGNOFF_FLAGS)); \
	python3 scripts/signoff_verdict.py --pending signoff/pending $$opened $$failed

# The verdict must fail on a step that no pending row lists, stay open on
# one that a row lists, and pass on none. Its cases have a pending list of
# their own, so that they hold whatever the project's list holds.
VERDICT_PENDING = tests/cases/verdict/pending
signoff-verdict-selftest:
	@python3 scripts/signoff_verdict.py --pending $(VERDICT_PENDING) no_such_row > build/verdict_selftest.out; \
	  status=$$?; cat build/verdict_selftest.out; \
	  test $$status -eq 1 && grep -q '^make signoff: FAIL' build/verdict_selftest.out
	@python3 scripts/signoff_verdict.py --pending $(VERDICT_PENDING) own_check_row \
	  | grep '^make signoff: OPEN, pending: own_check_row$$'
	@python3 scripts/signoff_verdict.py --pending $(VERDICT_PENDING) | grep '^make signoff: PASS$$'
	@python3 scripts/signoff_verdict.py --pending $(VERDICT_PENDING) --open menkib_rpf_eco_all:slack \
	  | grep '^make signoff: OPEN, pending: menkib_rpf_eco_all:slack:setup/func/SS$$'
	@python3 scripts/signoff_verdict.py --pending $(VERDICT_PENDING) --open menkib_rpf_eco_all:faults \
	  | grep '^make signoff: FAIL, not in signoff/pending: menkib_rpf_eco_all:faults$$'

bumps-current:
	python3 scripts/bump_sources.py $(SIGNOFF_RESULTS)/6_final.def build/bumps.toml
	cmp build/bumps.toml signoff/bumps.toml

scan-shift:
	tclsh scripts/scan_shift_sim.tcl -netlist $(SIGNOFF_RESULTS)/6_final.v \
	  -chains $(SIGNOFF_RESULTS)/scan_chains.tsv -work build/scan/final

signoff-run:
	signoff run $(SIGNOFF_CONFIG)

signoff-record:
	signoff run $(SIGNOFF_CONFIG) --record

# ---------------------------------------------------------------------------
# Continuous-integration steps
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_steps.sh
