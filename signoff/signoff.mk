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

# The release 1.3 ECO's RTL and bench: the patched copy of the tree, with
# its own configuration and folder
SIGNOFF_ECO_CONFIG = signoff/menkib_rpf_eco.toml

ci-eco13: eco13-tree
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff_eco13_rtl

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

.PHONY: signoff signoff-eco13 scan-shift bumps-current
# A failing own check does not stop the run: the sign-off command still
# gives its verdict, and the target then fails, naming the own checks that
# failed, each of which must stand in signoff/pending.
signoff: views synth
	$(MAKE) --no-print-directory frozen-start
	$(MAKE) --no-print-directory bumps-current
	@failed=""; \
	$(MAKE) --no-print-directory checks \
	  CHECK_FINAL_DEF=$(CURDIR)/$(SIGNOFF_RESULTS)/6_final.def \
	  CHECK_CLOCK_DEF=$(CURDIR)/$(SIGNOFF_RESULTS)/6_final.def \
	  CHECK_CLOCK_SPEF=$(CURDIR)/build/views/menkib_rpf.spef || failed="$$failed checks"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory level-above || failed="$$failed level-above"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-eco13 || failed="$$failed eco13"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The release 1.3 ECO on the routed layout above: the patched RTL and
# bench, the netlist patch and its proof, and the edit with its global
# routes. The edit stage's DEF is judged by the sign-off's frozen check
# and by its netlist checks: equivalence with the synthesized patched RTL,
# the RTL compare, structure, crossings and the patched bench on the
# edited netlist. Detailed routing, the views and the layout's sign-off
# follow only once the edit meets timing at global route.
signoff-eco13: eco13-tree eco13-synth
	$(MAKE) --no-print-directory eco13-points
	$(MAKE) --no-print-directory eco13-scan
	$(MAKE) --no-print-directory check-reset-x XCHECK_TREE=$(ECO13_TREE) CHECKS_OUT=$(ECO13_WORK)/checks
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 4 \
	  --out build/signoff_eco13_rtl
	$(MAKE) --no-print-directory eco13-edit
	signoff run $(SIGNOFF_ECO_CONFIG) --only frozen,equiv,rtl,structure,crossings,gatesim \
	  -D eco_stage=eco_1_edit -j 4 --out build/signoff_eco13_edit
	tclsh scripts/check_eco_slack.tcl $(ECO_REPORTS)/eco_1_edit.rpt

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
