# ===========================================================================
# eco.mk : release 1.0 start and the ECO stages
# ===========================================================================

# ---------------------------------------------------------------------------
# Release 1.0 rebuilt from its own commit
# ---------------------------------------------------------------------------

# The sign-off's frozen check compares the layout with the abstract of
# release 1.0. The release commit's files are taken from the repository's
# history and built by that commit's own Makefile, so the start does not
# depend on the RTL or on any file changed since. A clone without that
# history cannot build it.
RELEASE_1_0   = 730483bb7ce33c062150a27ccf9d46f43dab7afb
START_WORK    = $(CURDIR)/build/release_1_0
START_RESULTS = $(START_WORK)/build/flow/results/asap7/menkib_rpf/base
START_SUMS    = flow/eco/release_1_0.sha256

$(START_WORK)/Makefile:
	rm -rf $(START_WORK) && mkdir -p $(START_WORK)
	git archive --format=tar $(RELEASE_1_0) | tar -x -C $(START_WORK)

$(START_RESULTS)/6_final.odb: $(START_WORK)/Makefile
	$(MAKE) --no-print-directory -C $(START_WORK) gds

# The release 1.0 layout is byte for byte reproducible at a fixed thread
# count, so the start must match the checksums of the build signed off in
# run s7.
.PHONY: frozen-start
frozen-start: $(START_RESULTS)/6_final.odb
	cd $(START_RESULTS) && sha256sum --check --strict $(CURDIR)/$(START_SUMS)

# The checksums are those of the release 1.0 build of run s7, written by
# this target from that build's results folder.
.PHONY: frozen-start-sums
frozen-start-sums:
	cd $(START_RESULTS) && sha256sum 6_final.def 6_final.v 6_final.sdc scan_chains.tsv \
	  > $(CURDIR)/$(START_SUMS)

# ---------------------------------------------------------------------------
# ECO stages
# ---------------------------------------------------------------------------

# An ECO starts from the routed layout of the flow above. ECO_EDIT names
# the script that edits the netlist (new cells, or spares joined by metal
# alone), and ECO_CELLS the patterns of the cells that it touched, which
# the repair and the reports follow. ECO_EDIT_INPUTS names files that the
# edit reads, which join its key. ECO_METAL_ONLY = 1 forbids resizing.
# The release 1.1 edit on release 1.0, counter_clear.tcl, is built from its
# own release commit.
ECO_EDIT       ?=
ECO_EDIT_INPUTS ?=
ECO_CELLS      ?=
ECO_METAL_ONLY ?= 1
export ECO_CELLS ECO_METAL_ONLY

ECO_WORK    = $(CURDIR)/build/eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/menkib_rpf/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/menkib_rpf/base
ECO_LOGS    = $(ECO_WORK)/logs/asap7/menkib_rpf/base
ECO_STAMPS  = $(ECO_WORK)/stamps

# Libraries of one of the flow's corners, LVT and RVT unless other flavors
# are named, with the macros' views
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_libs = $(foreach flavor,$(or $(2),LVT RVT), \
  $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
  $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
  $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz) \
  $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeregfile_64x64.lib

ECO_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                 FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Settings that every stage's script reads
export ECO_SLOW_LIBS = $(call eco_libs,SS)
export ECO_FAST_LIBS = $(call eco_libs,FF)
export ECO_SDC       = $(RESULTS)/6_final.sdc
export ECO_PLATFORM  = $(FLOW_HOME)/platforms/asap7
export ECO_RESULTS

ECO_RUN = $(LAYOUT_EXE) -threads 8 -exit -no_splash

# eco_stage SCRIPT,SETTINGS,NAME runs one stage with its log and its wall
# time in seconds
define eco_stage
	@echo "ECO stage $(3)"
	@start=$$(date +%s); $(2) $(ECO_RUN) $(1) > $(ECO_LOGS)/$(3).log 2>&1; \
	  status=$$?; echo "$(3) $$(( $$(date +%s) - start )) s" > $(ECO_REPORTS)/$(3).time; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_LOGS)/$(3).log; exit 1; fi
endef

# A key holds the checksum of a stage's inputs and changes only with them
define eco_key
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ECO_SETUP = flow/eco/eco_setup.tcl flow/eco/eco_connect.tcl

# Edit, placement of new cells and global route
$(ECO_STAMPS)/edit.key: $(STAMPS)/final.key FORCE
	@test -n "$(ECO_EDIT)" -a -n "$(ECO_CELLS)" || \
	  { echo "ECO: give ECO_EDIT=SCRIPT and ECO_CELLS=PATTERNS"; exit 1; }
	$(call eco_key,$(STAMPS)/final.key $(ECO_EDIT) $(ECO_EDIT_INPUTS) $(ECO_SETUP))

$(ECO_RESULTS)/eco_1_edit.odb: $(ECO_STAMPS)/edit.key $(RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(call eco_stage,$(ECO_EDIT),ECO_IN_ODB=$(RESULTS)/6_final.odb ECO_OUT_ODB=$@ \
	  ECO_REPORT=$(ECO_REPORTS)/eco_1_edit.rpt ECO_CONGESTION=$(ECO_REPORTS)/eco_1_congestion.rpt,eco_1_edit)
	@cat $(ECO_REPORTS)/eco_1_edit.rpt

# Detailed route
$(ECO_STAMPS)/route.key: $(ECO_STAMPS)/edit.key FORCE
	$(call eco_key,$(ECO_STAMPS)/edit.key flow/eco/eco_route.tcl)

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_STAMPS)/route.key $(ECO_RESULTS)/eco_1_edit.odb
	$(call eco_stage,flow/eco/eco_route.tcl,ECO_IN_ODB=$(ECO_RESULTS)/eco_1_edit.odb ECO_OUT_ODB=$@ \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/eco_2_route_drc.rpt,eco_2_route)
	@grep -h "DRT-0199" $(ECO_LOGS)/eco_2_route.log | tail -1

# Repair of the ECO's own nets
$(ECO_STAMPS)/repair.key: $(ECO_STAMPS)/route.key FORCE
	$(call eco_key,$(ECO_STAMPS)/route.key flow/eco/eco_repair.tcl)

$(ECO_RESULTS)/eco_3_repair.odb: $(ECO_STAMPS)/repair.key $(ECO_RESULTS)/eco_2_route.odb
	$(call eco_stage,flow/eco/eco_repair.tcl,ECO_IN_ODB=$(ECO_RESULTS)/eco_2_route.odb ECO_OUT_ODB=$@ \
	  ECO_REPORT=$(ECO_REPORTS)/eco_3_repair.rpt ECO_DRC_REPORT=$(ECO_REPORTS)/eco_3_repair_drc.rpt,eco_3_repair)
	@cat $(ECO_REPORTS)/eco_3_repair.rpt

# Refill and the final files. The scan chains and pin order are those of
# the start, which the edit must leave as they are or write anew.
$(ECO_STAMPS)/final.key: $(ECO_STAMPS)/repair.key FORCE
	$(call eco_key,$(ECO_STAMPS)/repair.key flow/eco/eco_final.tcl)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/final.key $(ECO_RESULTS)/eco_3_repair.odb
	$(call eco_stage,flow/eco/eco_final.tcl,ECO_IN_ODB=$(ECO_RESULTS)/eco_3_repair.odb FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_TIMING_REPORT=$(ECO_REPORTS)/6_final_timing.rpt,eco_4_final)
	test -f $(ECO_RESULTS)/scan_chains.tsv || cp $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv
	cp $(REPORTS)/pin_order.rpt $(ECO_REPORTS)/pin_order.rpt
	cp $(REPORTS)/3_spare_clusters.rpt $(ECO_REPORTS)/3_spare_clusters.rpt
	@grep -E "^(worst slack|tns)" $(ECO_REPORTS)/6_final_timing.rpt

# GDS by the flow's merge, then the pin shapes on the drawing datatype
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb flow/gds_pins.py
	@start=$$(date +%s); $(FLOW) WORK_HOME=$(ECO_WORK) do-gds > $(ECO_LOGS)/eco_5_gds.log 2>&1; \
	  status=$$?; echo "eco_5_gds $$(( $$(date +%s) - start )) s" > $(ECO_REPORTS)/eco_5_gds.time; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_LOGS)/eco_5_gds.log; exit 1; fi
	klayout -zz -rd gds_file=$@ -rd pin_datatype=$(PIN_DATATYPE) \
	  -rd drawing_datatype=$(DRAWING_DATATYPE) -r flow/gds_pins.py \
	  > $(ECO_LOGS)/6_gds_pins.log 2>&1 || { cat $(ECO_LOGS)/6_gds_pins.log; exit 1; }
	@tail -1 $(ECO_LOGS)/6_gds_pins.log

# Pictures of the ECO layout
ECO_ROUTED_PICTURE = $(ECO_WORK)/menkib_rpf.route.png
ECO_UNIT_PICTURE   = $(ECO_WORK)/menkib_rpf.units.png

$(ECO_ROUTED_PICTURE): $(ECO_RESULTS)/6_final.odb
	DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$@ HIDDEN_LAYERS="M8 M9 V8" \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_LOGS)/6_picture.log 2>&1

$(ECO_UNIT_PICTURE): $(ECO_RESULTS)/6_final.odb flow/unit_picture.py
	DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$@ \
	  klayout -zz -r flow/unit_picture.py > $(ECO_LOGS)/6_unit_picture.log 2>&1

.PHONY: eco eco-gds
eco: $(ECO_RESULTS)/6_final.odb $(ECO_ROUTED_PICTURE) $(ECO_UNIT_PICTURE)
eco-gds: $(ECO_RESULTS)/6_final.gds

# The start check must refuse a start whose DEF differs from release 1.0's.
# The case holds the release checksums with one digit of the DEF's changed.
.PHONY: frozen-start-selftest
frozen-start-selftest: $(START_RESULTS)/6_final.odb
	@if (cd $(START_RESULTS) && sha256sum --check --strict --quiet \
	      $(CURDIR)/tests/cases/eco_start_wrong.sha256) > /dev/null 2>&1; then \
	  echo "frozen-start-selftest: FAIL, a wrong DEF checksum was accepted"; exit 1; \
	else \
	  echo "frozen-start-selftest: PASS, a wrong DEF checksum was refused"; \
	fi
