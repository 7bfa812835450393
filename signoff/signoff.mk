# ===========================================================================
# signoff.mk : sign-off runs and the floorplan target check
# ===========================================================================

SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml
PLACED_DEF     = $(GRADE_DIR)/flow/results/asap7/menkib_rpf/base/3_place.def

.PHONY: ci-signoff ci-signoff-grade ci-signoff-1ghz ci-signoff-compact ci-early check-targets \
  check-targets-selftest signoff-run signoff-record

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants on every landing
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci

# Lock and design of the 1 GHz grade and of the compact derivative. Their
# benches run the same RTL and cycles as the block's, at each one's period,
# in make signoff. CI runs the two as steps of their own lanes.
ci-signoff-grade: ci-signoff-1ghz ci-signoff-compact

ci-signoff-1ghz:
	signoff run $(SIGNOFF_1GHZ_CONFIG) --only lock,design -j 4 --out build/grade_1ghz/signoff_ci

ci-signoff-compact:
	signoff run $(SIGNOFF_COMPACT_CONFIG) --only lock,design -j 4 --out build/compact/signoff_ci

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(GRADE_DIR)/signoff_early

# Floorplan and scan targets on the placed layout
check-targets: place
	$(MAKE) --no-print-directory check-utilization
	CHECK_DEF=$(CURDIR)/$(PLACED_DEF) CHECK_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	  openroad -exit -no_splash -no_init scripts/check_targets.tcl

check-targets-selftest:
	$(MAKE) --no-print-directory -f tests/check_targets.mk check-targets-test

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds the block at 900 MHz (release 1.4), the 1 GHz grade (release
# 1.5) and the compact derivative (release 1.6) to their views, side by
# side, with release 1.2 beside them as the start of the block's frozen
# abstract. The routed block is also the start of the derivative's frozen
# pin order. It then runs the own checks of each configuration on its routed
# layout and views, and the whole sign-off of each, one at a time. The bump
# feed points must be those that the configuration's committed bump file
# holds, or the drop analysis would read another grid. SIGNOFF_FLAGS passes
# --record for a release.
SIGNOFF_RESULTS = $(GRADE_DIR)/flow/results/asap7/menkib_rpf/base
SIGNOFF_FLAGS   =

.PHONY: signoff signoff-builds signoff-grade-steps signoff-releases signoff-release-builds \
  scan-shift bumps-current signoff-verdict-selftest
# A failing step does not stop the run: every step is judged, and the last
# line gives one verdict over them all (scripts/signoff_verdict.py). A
# failed step is named by the key of its pending row, where it has one.
SIGNOFF_R131_CONFIG = signoff/menkib_rpf_eco_all.toml
SIGNOFF_1GHZ_CONFIG    = signoff/menkib_rpf_1ghz.toml
SIGNOFF_COMPACT_CONFIG = signoff/menkib_rpf_compact.toml

# signoff_step KEY COMMAND and signoff_run KEY CONFIG FLAGS record a failed
# step, and a sign-off run that ends SIGNOFF OPEN, for the verdict
signoff_step = $(2) || failed="$$failed $(1)"
signoff_run  = signoff run $(2) $(3) > build/signoff_$(1).out 2>&1; status=$$?; tail -45 build/signoff_$(1).out; \
  if [ $$status -ne 0 ]; then failed="$$failed $(1)"; \
  elif tail -1 build/signoff_$(1).out | grep -q '^SIGNOFF OPEN'; then \
    checks=$$(tail -1 build/signoff_$(1).out | sed -n 's/.*; open: \([^;]*\).*/\1/p' | tr -d ' '); \
    opened="$$opened --open $(basename $(notdir $(2))):$$checks"; fi

# signoff_build NAME TARGETS... runs one build in the background with its
# own log and status. MAKEFLAGS is cleared so that no build takes the
# others' job slots.
signoff_build = ( MAKEFLAGS= $(MAKE) --no-print-directory $(2) > build/build_$(1).out 2>&1; \
  echo $$? > build/build_$(1).status ) &
signoff_wait  = wait; status=0; \
  for name in $(1); do \
    echo "build $$name: exit $$(cat build/build_$$name.status)"; \
    if [ "$$(cat build/build_$$name.status)" != 0 ]; then tail -20 build/build_$$name.out; status=1; fi; \
  done; exit $$status

signoff-builds:
	@mkdir -p build
	@$(call signoff_build,block,views synth) \
	$(call signoff_build,1ghz,GRADE=1ghz views synth) \
	$(call signoff_build,compact,GRADE=compact views synth) \
	$(call signoff_build,r12,r12) \
	$(call signoff_wait,block 1ghz compact r12)

# The own checks of one configuration, each step recorded under its key
# suffix
signoff_grade = \
  $(call signoff_step,checks$(1),$(MAKE) --no-print-directory GRADE=$(2) checks \
    CHECK_FINAL_DEF=$(CURDIR)/$(3)/flow/results/asap7/menkib_rpf/base/6_final.def \
    CHECK_CLOCK_DEF=$(CURDIR)/$(3)/flow/results/asap7/menkib_rpf/base/6_final.def \
    CHECK_CLOCK_SPEF=$(CURDIR)/$(3)/views/menkib_rpf.spef); \
  $(call signoff_step,bumps$(1),$(MAKE) --no-print-directory GRADE=$(2) bumps-current); \
  $(call signoff_step,scan-shift$(1),$(MAKE) --no-print-directory GRADE=$(2) scan-shift); \
  $(call signoff_step,level-above$(1),$(MAKE) --no-print-directory GRADE=$(2) level-above)

signoff: signoff-builds
	@mkdir -p build; failed=""; opened=""; \
	$(call signoff_grade,,900,build); \
	$(call signoff_step,counter-proof,$(MAKE) --no-print-directory counter-proof); \
	$(call signoff_run,block,signoff/menkib_rpf.toml,$(SIGNOFF_FLAGS)); \
	$(call signoff_grade,-1ghz,1ghz,build/grade_1ghz); \
	$(call signoff_run,1ghz,$(SIGNOFF_1GHZ_CONFIG),$(SIGNOFF_FLAGS)); \
	$(call signoff_grade,-compact,compact,build/compact); \
	$(call signoff_run,compact,$(SIGNOFF_COMPACT_CONFIG),$(SIGNOFF_FLAGS)); \
	python3 scripts/signoff_verdict.py --pending signoff/pending $$opened $$failed

# Releases 1.0 and 1.2 to 1.3.1, rebuilt from their commits: the checksums
# of releases 1.0 and 1.3.1, the metal-only attempt at release 1.3 with its
# slack check, the own checks of release 1.3.1, and its whole sign-off,
# judged with the tree's design and synthesis. They stay apart from make
# signoff, whose time they would double, and run at commit d73e5a4, whose
# RTL is that of release 1.3 (eco/releases.mk).
signoff-release-builds:
	@mkdir -p build
	@$(call signoff_build,r10,r10) \
	$(call signoff_build,r131,r131) \
	$(call signoff_build,block,synth) \
	$(call signoff_wait,r10 r131 block)

signoff-releases: signoff-release-builds
	@mkdir -p build; failed=""; opened=""; \
	$(call signoff_step,eco13,$(MAKE) --no-print-directory eco13-attempt); \
	$(call signoff_step,eco13_return_off_setup_slow,$(MAKE) --no-print-directory eco13-attempt-slack); \
	$(call signoff_step,r131-checks,$(MAKE) --no-print-directory r131-checks); \
	$(call signoff_run,r131,$(SIGNOFF_R131_CONFIG),$(SIGNOFF_FLAGS)); \
	python3 scripts/signoff_verdict.py --pending signoff/pending $$opened $$failed

bumps-current:
	python3 scripts/bump_sources.py $(SIGNOFF_RESULTS)/6_final.def $(GRADE_DIR)/$(notdir $(GRADE_BUMPS))
	cmp $(GRADE_DIR)/$(notdir $(GRADE_BUMPS)) $(GRADE_BUMPS)

scan-shift:
	tclsh scripts/scan_shift_sim.tcl -netlist $(SIGNOFF_RESULTS)/6_final.v \
	  -chains $(SIGNOFF_RESULTS)/scan_chains.tsv -work $(GRADE_DIR)/scan/final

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
