# ===========================================================================
# signoff.mk : sign-off runs and the floorplan target check
# ===========================================================================

SIGNOFF_CONFIG = signoff/menkib_rpf.toml
PLACED_DEF     = build/flow/results/asap7/menkib_rpf/base/3_place.def

.PHONY: ci-signoff ci-eco13 ci-early check-targets check-targets-selftest signoff-run signoff-record

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Lock, design and bench on every landing
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4

# The release 1.3 RTL and bench: the patched copy of the tree, with its
# own configuration and folder
SIGNOFF_ECO_CONFIG = signoff/menkib_rpf_eco.toml

ci-eco13: r13-tree
	signoff run signoff/menkib_rpf_eco_all.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff_r13_rtl

# Constraints and taps on the placed layout
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Floorplan and scan targets on the placed layout
check-targets: place
	$(MAKE) --no-print-directory check-utilization
	CHECK_DEF=$(CURDIR)/$(PLACED_DEF) openroad -exit -no_splash -no_init scripts/check_targets.tcl

check-targets-selftest:
	$(MAKE) --no-print-directory -f tests/check_targets.mk check-targets-test

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds the block to its views, runs the own checks on the routed layout
# and the views, and then the whole sign-off. The bump feed points must be
# those that the committed signoff/bumps.toml holds, or the drop analysis
# would read another grid. SIGNOFF_FLAGS passes --record for a release.
# The frozen check compares the layout with release 1.0, which is rebuilt
# from its release commit first.
SIGNOFF_RESULTS = build/flow/results/asap7/menkib_rpf/base
SIGNOFF_FLAGS   =

.PHONY: signoff signoff-eco13 signoff-eco13-slack scan-shift bumps-current signoff-verdict-selftest
# A failing step does not stop the run: every step is judged, and the last
# line gives one verdict over them all (scripts/signoff_verdict.py). A
# failed step is named by the key of its pending row, where it has one.
SIGNOFF_R13_CONFIG = signoff/menkib_rpf_eco_all.toml

# signoff_step KEY COMMAND and signoff_run KEY CONFIG FLAGS record a failed
# step, and a sign-off run that ends SIGNOFF OPEN, for the verdict
signoff_step = $(2) || failed="$$failed $(1)"
signoff_run  = signoff run $(2) $(3) > build/signoff_$(1).out 2>&1; status=$$?; tail -45 build/signoff_$(1).out; \
  if [ $$status -ne 0 ]; then failed="$$failed $(1)"; \
  elif tail -1 build/signoff_$(1).out | grep -q '^SIGNOFF OPEN'; then \
    checks=$$(tail -1 build/signoff_$(1).out | sed -n 's/.*; open: \([^;]*\).*/\1/p' | tr -d ' '); \
    opened="$$opened --open $(basename $(notdir $(2))):$$checks"; fi

signoff: views synth
	$(MAKE) --no-print-directory frozen-start
	$(MAKE) --no-print-directory bumps-current
	@mkdir -p build; failed=""; opened=""; \
	$(call signoff_step,checks,$(MAKE) --no-print-directory checks \
	  CHECK_FINAL_DEF=$(CURDIR)/$(SIGNOFF_RESULTS)/6_final.def \
	  CHECK_CLOCK_DEF=$(CURDIR)/$(SIGNOFF_RESULTS)/6_final.def \
	  CHECK_CLOCK_SPEF=$(CURDIR)/build/views/menkib_rpf.spef); \
	$(call signoff_step,scan-shift,$(MAKE) --no-print-directory scan-shift); \
	$(call signoff_step,level-above,$(MAKE) --no-print-directory level-above); \
	$(call signoff_run,block,$(SIGNOFF_CONFIG),$(SIGNOFF_FLAGS)); \
	$(call signoff_step,eco13,$(MAKE) --no-print-directory signoff-eco13); \
	$(call signoff_step,eco13_return_off_setup_slow,$(MAKE) --no-print-directory signoff-eco13-slack); \
	$(call signoff_step,r131-build,$(MAKE) --no-print-directory r13-tree r13-synth r131-views r131-picture); \
	$(call signoff_step,r131-checks,$(MAKE) --no-print-directory r131-checks); \
	$(call signoff_step,r131-scan-shift,$(MAKE) --no-print-directory r131-scan-shift); \
	$(call signoff_step,r131-level-above,$(MAKE) --no-print-directory r131-level-above); \
	$(call signoff_step,r13-counter-proof,$(MAKE) --no-print-directory r13-counter-proof); \
	$(call signoff_run,r131,$(SIGNOFF_R13_CONFIG),$(SIGNOFF_FLAGS)); \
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

# The release 1.3 metal-only attempt on the routed layout above: the
# patched RTL and bench, the netlist patch and its proof, and the edit with
# its global routes. The edit stage's DEF is judged by the sign-off's
# frozen check and by its netlist checks: equivalence with the synthesized
# patched RTL, the RTL compare, structure, crossings and the patched bench
# on the edited netlist. Its slack on the global routes is judged alone,
# and misses, as its pending row says.
signoff-eco13: eco13-tree eco13-synth
	$(MAKE) --no-print-directory eco13-points
	$(MAKE) --no-print-directory eco13-scan
	$(MAKE) --no-print-directory check-reset-x XCHECK_TREE=$(ECO13_TREE) CHECKS_OUT=$(ECO13_WORK)/checks
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 4 \
	  --out build/signoff_eco13_rtl
	$(MAKE) --no-print-directory eco13-edit
	signoff run $(SIGNOFF_ECO_CONFIG) --only frozen,equiv,rtl,structure,crossings,gatesim \
	  -D eco_stage=eco_1_edit -j 4 --out build/signoff_eco13_edit

signoff-eco13-slack:
	tclsh scripts/check_eco_slack.tcl $(ECO_REPORTS)/eco_1_edit.rpt

# Release 1.3 in new base layers: the own checks on its layout and views,
# which release 1.3.1 replaces in make signoff
.PHONY: r13-checks r13-scan-shift r13-level-above
R13_MAKE = $(MAKE) --no-print-directory $(R13_VIEW_SETTINGS)

r13-checks:
	$(R13_MAKE) checks CHECKS_OUT=$(R13_WORK)/checks XCHECK_TREE=$(R13_TREE) \
	  CHECK_FINAL_DEF=$(R13_ECO_RESULTS)/6_final.def CHECK_CLOCK_DEF=$(R13_ECO_RESULTS)/6_final.def \
	  CHECK_CLOCK_SPEF=$(R13_WORK)/views/menkib_rpf.spef

r13-scan-shift:
	tclsh scripts/scan_shift_sim.tcl -netlist $(R13_ECO_RESULTS)/6_final.v \
	  -chains $(R13_ECO_RESULTS)/scan_chains.tsv -work $(R13_WORK)/scan

r13-level-above:
	$(R13_MAKE) level-above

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
