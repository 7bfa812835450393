# ===========================================================================
# release_1_3_1.mk : flavor swaps on the routed release 1.3 layout
# ===========================================================================

# Release 1.3.1 keeps the function, RTL, placement and wiring of release
# 1.3 and changes only the threshold-voltage flavor of cells on its setup
# paths at SS (ECO plan, section 10)
R131_WORK        = $(CURDIR)/build/release_1_3_1
R131_ECO_WORK    = $(CURDIR)/build/eco_131
R131_ECO_RESULTS = $(R131_ECO_WORK)/results/asap7/menkib_rpf/base
R131_ECO_REPORTS = $(R131_ECO_WORK)/reports/asap7/menkib_rpf/base
R131_ECO_LOGS    = $(R131_ECO_WORK)/logs/asap7/menkib_rpf/base
R131_STAMPS      = $(R131_ECO_WORK)/stamps

# Margins of the swap stage in ps, and its limit of search rounds
VT_SETUP_MARGIN = 41
VT_HOLD_MARGIN  = 15
VT_MAX_ROUNDS   = 40

# Every stage of the release reads the three flavors
R131_RUN = ECO_SLOW_LIBS="$(call eco_libs,SS,LVT RVT SLVT)" ECO_FAST_LIBS="$(call eco_libs,FF,LVT RVT SLVT)" \
  ECO_RESULTS=$(R131_ECO_RESULTS) ECO_CELLS="eco13_*" ECO_METAL_ONLY=1 $(ECO_RUN)

# r131_stage SCRIPT,SETTINGS,NAME runs one stage with its log and time
define r131_stage
	@echo "ECO stage $(3)"
	@mkdir -p $(R131_ECO_RESULTS) $(R131_ECO_REPORTS) $(R131_ECO_LOGS)
	@start=$$(date +%s); $(2) $(R131_RUN) $(1) > $(R131_ECO_LOGS)/$(3).log 2>&1; \
	  status=$$?; echo "$(3) $$(( $$(date +%s) - start )) s" > $(R131_ECO_REPORTS)/$(3).time; \
	  if [ $$status -ne 0 ]; then tail -20 $(R131_ECO_LOGS)/$(3).log; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# The start is the routed release 1.3 layout that make builds, checked
# against the checksums of the build of run s22, written by make
# r131-start-sums
R131_START_SUMS = flow/eco/release_1_3.sha256

.PHONY: r131-start r131-start-sums r131-start-selftest
r131-start: r13-eco
	cd $(R13_ECO_RESULTS) && sha256sum --check --strict $(CURDIR)/$(R131_START_SUMS)

r131-start-sums:
	cd $(R13_ECO_RESULTS) && sha256sum 6_final.def 6_final.v 6_final.sdc scan_chains.tsv \
	  > $(CURDIR)/$(R131_START_SUMS)

r131-start-selftest:
	@if (cd $(R13_ECO_RESULTS) && sha256sum --check --strict --quiet \
	      $(CURDIR)/tests/cases/r131_start_wrong.sha256) > /dev/null 2>&1; then \
	  echo "r131-start-selftest: FAIL, a wrong DEF checksum was accepted"; exit 1; \
	else \
	  echo "r131-start-selftest: PASS, a wrong DEF checksum was refused"; \
	fi

# ---------------------------------------------------------------------------
# Swaps, final files and GDS
# ---------------------------------------------------------------------------

$(R131_STAMPS)/swap.key: $(R13_ECO_WORK)/stamps/final.key FORCE
	@mkdir -p $(R131_STAMPS)
	@{ sha256sum $(R13_ECO_WORK)/stamps/final.key $(R131_START_SUMS) flow/eco/vt_swap.tcl $(ECO_SETUP); \
	   echo "$(VT_SETUP_MARGIN) $(VT_HOLD_MARGIN) $(VT_MAX_ROUNDS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R131_ECO_RESULTS)/eco_5_swap.odb: $(R131_STAMPS)/swap.key $(R13_ECO_RESULTS)/6_final.odb
	$(call r131_stage,flow/eco/vt_swap.tcl,ECO_IN_ODB=$(R13_ECO_RESULTS)/6_final.odb ECO_OUT_ODB=$@ \
	  ECO_REPORT=$(R131_ECO_REPORTS)/eco_5_swap.rpt VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
	  VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_MAX_ROUNDS=$(VT_MAX_ROUNDS),eco_5_swap)
	@grep -E "^(start|end):" $(R131_ECO_REPORTS)/eco_5_swap.rpt

# The final stage adds no fill, since no cell moved
$(R131_STAMPS)/final.key: $(R131_STAMPS)/swap.key FORCE
	$(call eco_key,$(R131_STAMPS)/swap.key flow/eco/eco_final.tcl)

$(R131_ECO_RESULTS)/6_final.odb: $(R131_STAMPS)/final.key $(R131_ECO_RESULTS)/eco_5_swap.odb
	$(call r131_stage,flow/eco/eco_final.tcl,ECO_IN_ODB=$(R131_ECO_RESULTS)/eco_5_swap.odb \
	  ECO_TIMING_REPORT=$(R131_ECO_REPORTS)/6_final_timing.rpt,eco_6_final)
	cp $(R13_ECO_RESULTS)/scan_chains.tsv $(R131_ECO_RESULTS)/scan_chains.tsv
	cp $(R13_ECO_REPORTS)/pin_order.rpt $(R13_ECO_REPORTS)/3_spare_clusters.rpt $(R131_ECO_REPORTS)/
	@grep -E "^(worst slack|tns)" $(R131_ECO_REPORTS)/6_final_timing.rpt

# The routed DEF may differ from the start in cell flavors alone
R131_MASTERS = $(R131_ECO_REPORTS)/masters_only.rpt

$(R131_MASTERS): $(R131_ECO_RESULTS)/6_final.odb scripts/check_masters_only.py
	python3 scripts/check_masters_only.py $(R13_ECO_RESULTS)/6_final.def $(R131_ECO_RESULTS)/6_final.def \
	  --report $(R131_ECO_REPORTS)/swaps.tsv > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# The check must refuse a moved cell, a resized cell and a changed wire
MASTERS_CASES = tests/cases/masters_only

.PHONY: r131-masters-selftest
r131-masters-selftest:
	python3 scripts/check_masters_only.py $(MASTERS_CASES)/start.def $(MASTERS_CASES)/swapped.def
	@for case in moved resized rewired; do \
	  if python3 scripts/check_masters_only.py $(MASTERS_CASES)/start.def $(MASTERS_CASES)/$$case.def; then \
	    echo "r131-masters-selftest: FAIL, the $$case case passed"; exit 1; \
	  fi; \
	done
	@echo "r131-masters-selftest: PASS, moved, resized and rewired cases refused"

# GDS by the flow's merge with the SLVT cells' layouts, then the pin
# shapes on the drawing datatype
$(R131_ECO_RESULTS)/6_final.gds: $(R131_MASTERS) flow/gds_pins.py
	@start=$$(date +%s); $(FLOW) WORK_HOME=$(R131_ECO_WORK) ASAP7_USE_VT="LVT RVT SLVT" do-gds \
	  > $(R131_ECO_LOGS)/eco_7_gds.log 2>&1; \
	  status=$$?; echo "eco_7_gds $$(( $$(date +%s) - start )) s" > $(R131_ECO_REPORTS)/eco_7_gds.time; \
	  if [ $$status -ne 0 ]; then tail -20 $(R131_ECO_LOGS)/eco_7_gds.log; exit 1; fi
	klayout -zz -rd gds_file=$@ -rd pin_datatype=$(PIN_DATATYPE) \
	  -rd drawing_datatype=$(DRAWING_DATATYPE) -r flow/gds_pins.py \
	  > $(R131_ECO_LOGS)/eco_7_gds_pins.log 2>&1 || { cat $(R131_ECO_LOGS)/eco_7_gds_pins.log; exit 1; }
	@tail -1 $(R131_ECO_LOGS)/eco_7_gds_pins.log

.PHONY: r131-eco
r131-eco: r131-start
	$(MAKE) --no-print-directory $(R131_ECO_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Views, checks and picture
# ---------------------------------------------------------------------------

R131_VIEW_SETTINGS = VIEW_RESULTS=$(R131_ECO_RESULTS) VIEW_REPORTS=$(R131_ECO_REPORTS) \
  VIEW_LOGS=$(R131_ECO_LOGS) VIEW_STAMPS=$(R131_STAMPS) VIEW_KEY_INPUT=$(R131_STAMPS)/final.key \
  VIEWS=$(R131_WORK)/views VIEW_MODELS=$(R131_WORK)/view_models LEVEL_WORK=$(R131_WORK)/level_above
R131_MAKE = $(MAKE) --no-print-directory $(R131_VIEW_SETTINGS)

.PHONY: r131-views r131-checks r131-scan-shift r131-level-above
r131-views: r131-eco
	$(R131_MAKE) view-files

r131-checks:
	$(R131_MAKE) checks CHECKS_OUT=$(R131_WORK)/checks XCHECK_TREE=$(R13_TREE) \
	  CHECK_FINAL_DEF=$(R131_ECO_RESULTS)/6_final.def CHECK_CLOCK_DEF=$(R131_ECO_RESULTS)/6_final.def \
	  CHECK_CLOCK_SPEF=$(R131_WORK)/views/menkib_rpf.spef

r131-scan-shift:
	tclsh scripts/scan_shift_sim.tcl -netlist $(R131_ECO_RESULTS)/6_final.v \
	  -chains $(R131_ECO_RESULTS)/scan_chains.tsv -work $(R131_WORK)/scan

r131-level-above:
	$(R131_MAKE) level-above

# Picture of the swapped cells over the layout (the README's picture)
R131_PICTURE = $(R131_WORK)/menkib_rpf_r131.png

$(R131_PICTURE): $(R131_MASTERS) eco/swap_picture.py
	@mkdir -p $(R131_WORK)
	rm -f $@
	DEF_FILE=$(R131_ECO_RESULTS)/6_final.def SWAPS=$(R131_ECO_REPORTS)/swaps.tsv IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r eco/swap_picture.py
	test -s $@

.PHONY: r131-picture
r131-picture: r131-eco
	$(MAKE) --no-print-directory $(R131_PICTURE)
