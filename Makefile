# ===========================================================================
# Makefile : Menkib-RPF build from RTL to GDS and views
# ===========================================================================

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# Release 1.4 runs at 900 MHz in build/, and the 1 GHz grade in a folder of
# its own, so that both build side by side. Each grade has its own
# constraint files, which read their period and budgets from one table.
GRADE ?= 900

ifeq ($(GRADE),900)
GRADE_DIR   := build
GRADE_NAME  := menkib_rpf
FLOW_CONFIG := flow/config.mk
GRADE_BUMPS := signoff/bumps.toml
GRADE_FLOORPLAN_HOOKS :=
GRADE_CTS_HOOKS       :=
else ifeq ($(GRADE),1ghz)
GRADE_DIR   := build/grade_1ghz
GRADE_NAME  := menkib_rpf_1ghz
FLOW_CONFIG := flow/config_1ghz.mk
GRADE_BUMPS := signoff/bumps_1ghz.toml
GRADE_FLOORPLAN_HOOKS := flow/floorplan_pre.tcl
GRADE_CTS_HOOKS       := flow/vt_assign.tcl
else ifeq ($(GRADE),compact)
GRADE_DIR   := build/compact
GRADE_NAME  := menkib_rpf_compact
FLOW_CONFIG := flow/config_compact.mk
GRADE_BUMPS := signoff/bumps_compact.toml
GRADE_FLOORPLAN_HOOKS := $(wildcard flow/compact/*.tcl)
GRADE_CTS_HOOKS       :=
else
$(error GRADE is 900, 1ghz or compact, not $(GRADE))
endif

# Outline targets of each configuration, which the own checks read. The
# placed figure may lie up to 8 points above the starting range, for scan,
# repair and hold cells.
ifeq ($(GRADE),compact)
UTILIZATION_TARGET     := 60.0
UTILIZATION_RANGE      := 56.0 64.0
UTILIZATION_PLACED_MAX := 72.0
else
UTILIZATION_TARGET     := 52.0
UTILIZATION_RANGE      := 48.0 56.0
UTILIZATION_PLACED_MAX := 64.0
endif
export UTILIZATION_TARGET UTILIZATION_RANGE UTILIZATION_PLACED_MAX

# Hooks that only the 1 GHz configuration names, kept out of the keys of
# the 900 MHz stages
GRADE_HOOKS := flow/floorplan_pre.tcl flow/vt_assign.tcl

# The derivative keeps the 900 MHz constraints, file for file
ifeq ($(GRADE),compact)
SDC_NAME := menkib_rpf
else
SDC_NAME := $(GRADE_NAME)
endif
FUNC_SDC    := constraints/$(SDC_NAME).func.sdc
VIEWS_SDC   := constraints/$(SDC_NAME).views.sdc
HARNESS_SDC := constraints/$(SDC_NAME).harness.sdc
GRADE_SDC   := $(sort constraints/menkib_rpf.grades.tcl constraints/menkib_rpf.common.sdc \
  constraints/menkib_rpf.func.sdc constraints/menkib_rpf.shift.sdc $(FUNC_SDC))
export GRADE_DIR GRADE_NAME FUNC_SDC VIEWS_SDC HARNESS_SDC

BUILD   := $(CURDIR)/$(GRADE_DIR)/flow
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/menkib_rpf/base
REPORTS := $(BUILD)/reports/asap7/menkib_rpf/base
LOGS    := $(BUILD)/logs/asap7/menkib_rpf/base

.PHONY: all synth floorplan place cts route final gds views clean-flow
all: place

# ---------------------------------------------------------------------------
# Content keys
# ---------------------------------------------------------------------------

# A key file holds the checksum of a stage's inputs and is rewritten only
# when that checksum changes, so a stage is redone on a change of content,
# never on a file date alone.
define content_key
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

RTL_FILES    = rtl/rtl.f $(shell cat rtl/rtl.f)
# The SDC of the views and of the chip harness are read only after routing,
# so synthesis leaves them out
SYNTH_INPUTS = $(RTL_FILES) $(GRADE_SDC) tools/synth.tcl tools/tools.mk
NETLIST      = $(BUILD)/synth/menkib_rpf.v

$(STAMPS)/synth.key: FORCE
	$(call content_key,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.key
	@mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(CURDIR) $(BUILD)/synth $(CURDIR)/$(FUNC_SDC) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log || true
	@cat $(BUILD)/synth/units.rpt
	$(NETLIST_CHECK)

# The derivative is laid out from the block's netlist of release 1.7, so its
# own synthesis must give that netlist byte for byte
RELEASE_1_7_NETLIST_SHA256 := 979314bb85fa5e6b34aded93a708666d7efbe9b1bc854997089fcc1a5318ec6b
ifeq ($(GRADE),compact)
NETLIST_CHECK = @echo "$(RELEASE_1_7_NETLIST_SHA256)  $(NETLIST)" | sha256sum --check --quiet \
  || { echo "Netlist differs from the block's synthesis of release 1.7"; rm -f $(NETLIST); exit 1; }
endif

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

# The netlist above stands in for the flow's own synthesis step, and each
# stage is started by its do- target, so that the keys here decide reruns.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(BUILD) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  NUM_CORES=8

# Hooks of the stages from the clock tree on, which the floorplan key
# leaves out so that a change to them starts at their own stage
CTS_HOOKS   = flow/cts_pre.tcl flow/cts_post.tcl $(GRADE_CTS_HOOKS)
ROUTE_HOOKS = flow/global_route_post.tcl flow/decap.tcl tools/route_repair.tcl flow/fill_post.tcl
FINAL_HOOKS = flow/final_pre.tcl flow/final_post.tcl
VIEW_FILES  = flow/views.tcl flow/extract.tcl $(VIEWS_SDC) constraints/menkib_rpf.views.sdc
LATE_HOOKS  = $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS) $(VIEW_FILES) flow/view_margins.tcl

FLOW_INPUTS = $(sort flow/config.mk $(FLOW_CONFIG)) $(GRADE_FLOORPLAN_HOOKS) \
  $(filter-out $(LATE_HOOKS) $(GRADE_HOOKS),$(wildcard flow/*.tcl)) tools/tools.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	$(call content_key,$(STAMPS)/synth.key $(FLOW_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	$(call content_key,$(STAMPS)/floorplan.key)

$(RESULTS)/3_place.odb: $(STAMPS)/place.key $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place
	@head -3 $(REPORTS)/3_place_timing.rpt

# Congestion estimate and picture, both from the placed DEF
CONGESTION = $(REPORTS)/3_congestion.rpt
PICTURE    = $(BUILD)/menkib_rpf.place.png

$(CONGESTION): $(RESULTS)/3_place.odb
	DEF_FILE=$(RESULTS)/3_place.def REPORT_FILE=$@ \
	  $(LAYOUT_EXE) -exit flow/congestion.tcl > $(LOGS)/3_congestion.log 2>&1
	@$(ROUTE_SUMMARY) $(LOGS)/3_congestion.log || true

$(PICTURE): $(RESULTS)/3_place.odb
	DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/3_picture.log 2>&1

place: $(RESULTS)/3_place.odb $(CONGESTION) $(PICTURE)

# ---------------------------------------------------------------------------
# Clock tree and repair after it
# ---------------------------------------------------------------------------

$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	$(call content_key,$(STAMPS)/place.key $(CTS_HOOKS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key $(RESULTS)/3_place.odb
	$(FLOW) do-cts
	@sed -n 2,4p $(REPORTS)/4_cts_timing.rpt

cts: $(RESULTS)/4_cts.odb

# ---------------------------------------------------------------------------
# Routing, antenna repair and fill
# ---------------------------------------------------------------------------

$(STAMPS)/route.key: $(STAMPS)/cts.key FORCE
	$(call content_key,$(STAMPS)/cts.key $(ROUTE_HOOKS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.key $(RESULTS)/4_cts.odb
	$(FLOW) do-route
	@head -3 $(REPORTS)/5_1_grt_timing.rpt
	@grep -h "DRT-0199" $(LOGS)/5_2_route.log | tail -1

route: $(RESULTS)/5_route.odb

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

$(STAMPS)/final.key: $(STAMPS)/route.key FORCE
	$(call content_key,$(STAMPS)/route.key $(FINAL_HOOKS))

$(RESULTS)/6_final.odb: $(STAMPS)/final.key $(RESULTS)/5_route.odb
	$(FLOW) do-finish
	@cat $(REPORTS)/6_final_figures.rpt

ROUTED_PICTURE = $(BUILD)/menkib_rpf.route.png

$(ROUTED_PICTURE): $(RESULTS)/6_final.odb
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$@ HIDDEN_LAYERS="M8 M9 V8" \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/6_picture.log 2>&1

# The same layout with the cells coloured by unit and the wiring left out
UNIT_PICTURE = $(BUILD)/menkib_rpf.units.png

$(UNIT_PICTURE): $(RESULTS)/6_final.odb flow/unit_picture.py
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$@ \
	  klayout -zz -r flow/unit_picture.py > $(LOGS)/6_unit_picture.log 2>&1

# Gcells that global routing leaves over capacity, over the floorplan
CONGESTION_PICTURE = $(BUILD)/menkib_rpf.congestion.png

$(CONGESTION_PICTURE): $(RESULTS)/5_route.odb flow/congestion_picture.py
	DEF_FILE=$(RESULTS)/5_1_grt.def REPORT_FILE=$(REPORTS)/congestion.rpt IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_picture.py > $(LOGS)/5_congestion_picture.log 2>&1
	test -s $@

final: $(RESULTS)/6_final.odb $(ROUTED_PICTURE) $(UNIT_PICTURE) $(CONGESTION_PICTURE)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The merge is done by the flow. The block's own pin shapes are then drawn
# on the metal datatype as well, so that wires from above reach them.
PIN_DATATYPE     = 251
DRAWING_DATATYPE = 0

$(STAMPS)/gds.key: $(STAMPS)/final.key FORCE
	$(call content_key,$(STAMPS)/final.key flow/gds_pins.py)

$(RESULTS)/6_final.gds: $(STAMPS)/gds.key $(RESULTS)/6_final.odb
	$(FLOW) do-gds
	klayout -zz -rd gds_file=$@ -rd pin_datatype=$(PIN_DATATYPE) \
	  -rd drawing_datatype=$(DRAWING_DATATYPE) -r flow/gds_pins.py \
	  > $(LOGS)/6_gds_pins.log 2>&1 || { cat $(LOGS)/6_gds_pins.log; exit 1; }
	@tail -1 $(LOGS)/6_gds_pins.log

gds: $(RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Release 1.0 from its commit
# ---------------------------------------------------------------------------

include flow/release_1_0.mk

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Each corner's timing view and SPEF is written in a session of its own,
# because with both corners loaded the fast view takes the slow corner's
# clock to output.
VIEWS        = $(CURDIR)/$(GRADE_DIR)/views
VIEW_MODELS  = $(CURDIR)/$(GRADE_DIR)/view_models
VIEW_CORNERS = slow fast

VIEW_RESULTS   = $(RESULTS)
VIEW_REPORTS   = $(REPORTS)
VIEW_LOGS      = $(LOGS)
VIEW_STAMPS    = $(STAMPS)
VIEW_KEY_INPUT = $(STAMPS)/gds.key

$(VIEW_STAMPS)/views.key: $(VIEW_KEY_INPUT) FORCE
	@mkdir -p $(VIEW_STAMPS)
	$(call content_key,$(VIEW_KEY_INPUT) $(VIEW_FILES))

# The parasitics of the views come from the open extractor, with the kit's
# via resistance. The layout tool's own extraction read up to 17 ps slower
# on port paths and up to 7 ps faster on hold paths than the sign-off's.
$(VIEWS)/menkib_rpf.lef: $(VIEW_STAMPS)/views.key $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	DEF_FILE=$(VIEW_RESULTS)/6_final.def SPEF_FILE=$(VIEWS)/menkib_rpf.spef \
	  openroad -no_init -no_splash -exit flow/extract.tcl > $(VIEW_LOGS)/7_extract.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/7_extract.log; exit 1; }
	@mkdir -p $(VIEW_MODELS)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) VIEW_MODEL_DIR=$(VIEW_MODELS) RESULTS_DIR=$(VIEW_RESULTS) \
	  PIN_ORDER=$(VIEW_REPORTS)/pin_order.rpt \
	  $(LAYOUT_EXE) -threads 8 -exit -no_splash flow/views.tcl \
	    > $(VIEW_LOGS)/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/menkib_rpf.v
	cp $(VIEW_RESULTS)/6_final.sdc $(VIEWS)/menkib_rpf.sdc
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/menkib_rpf.gds
	@ls $(VIEWS)

# The clock report of each corner is timed like the timing views, from the
# clk pin without a driving cell and on the views' own parasitics.
CLOCK_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/menkib_rpf_clock_$(corner).rpt)

$(VIEWS)/menkib_rpf_clock_%.rpt: $(VIEWS)/menkib_rpf.lef scripts/clock_report.tcl scripts/check_inputs.tcl
	CHECK_DEF=$(VIEW_RESULTS)/6_final.def CHECK_SPEF=$(VIEWS)/menkib_rpf.spef \
	  CHECK_SDC=$(CURDIR)/$(VIEWS_SDC) \
	  CHECK_CORNER=$(if $(filter slow,$*),SS,FF) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	  > $(VIEW_LOGS)/7_clock_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  |: [0-9]+ failed$$' $(VIEW_LOGS)/7_clock_$*.log > $@.new; \
	  mv $@.new $@; cat $@; exit $$status

# Timing views with input margins. The raw model of each corner is timed in
# the chip harness port by port and set beside flat timing of the routed
# block, and each input's setup and hold arcs are raised by the amount that
# the model reads above flat timing (flow/view_margins.tcl).
TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/menkib_rpf_$(corner).lib)
LEVEL_WORK   = $(CURDIR)/$(GRADE_DIR)/level_above
LEVEL_FILES  = scripts/level_above.tcl scripts/check_inputs.tcl

$(VIEWS)/menkib_rpf_%.lib: $(LEVEL_WORK)/flat_%.tsv $(LEVEL_WORK)/model_%_ports.tsv flow/view_margins.tcl
	tclsh flow/view_margins.tcl $(VIEW_MODELS)/menkib_rpf_$*.lib $(LEVEL_WORK)/flat_$*_ports.tsv \
	  $(LEVEL_WORK)/model_$*_ports.tsv $@ $(VIEWS)/menkib_rpf_$*_margins.tsv

# The port tables are kept for the run records
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(LEVEL_WORK)/model_$(corner)_ports.tsv)

# Flat timing of the routed block, by port group and by port
$(LEVEL_WORK)/flat_%.tsv: $(VIEWS)/menkib_rpf.lef $(LEVEL_FILES) $(GRADE_SDC)
	@mkdir -p $(LEVEL_WORK)
	LEVEL_SIDE=flat LEVEL_CORNER=$* LEVEL_PORTS=1 LEVEL_RESULTS=$(VIEW_RESULTS) \
	  $(LAYOUT_EXE) -threads 4 -exit -no_splash scripts/level_above.tcl \
	  > $(LEVEL_WORK)/flat_$*.log 2>&1 || { tail -20 $(LEVEL_WORK)/flat_$*.log; exit 1; }

# The raw model in the chip harness, by port
$(LEVEL_WORK)/model_%_ports.tsv: $(VIEWS)/menkib_rpf_clock_%.rpt $(LEVEL_FILES) \
  $(HARNESS_SDC) constraints/menkib_rpf.harness.sdc
	@mkdir -p $(LEVEL_WORK)
	LEVEL_SIDE=harness LEVEL_CORNER=$* LEVEL_PORTS=1 LEVEL_NAME=model_$* \
	  LEVEL_MODEL=$(VIEW_MODELS)/menkib_rpf_$*.lib \
	  $(LAYOUT_EXE) -threads 4 -exit -no_splash scripts/level_above.tcl \
	  > $(LEVEL_WORK)/model_$*.log 2>&1 || { tail -20 $(LEVEL_WORK)/model_$*.log; exit 1; }

# Spare-cell list for metal-only ECOs, and the picture of the spare
# clusters and decap over the layout
SPARE_LIST    = $(VIEWS)/menkib_rpf_spares.tsv
SPARE_PICTURE = $(BUILD)/menkib_rpf.spares.png

$(SPARE_LIST): $(VIEWS)/menkib_rpf.lef flow/spare_list.py
	python3 flow/spare_list.py $(VIEW_RESULTS)/6_final.def $(VIEW_REPORTS)/3_spare_clusters.rpt $@

$(SPARE_PICTURE): $(RESULTS)/6_final.odb flow/spare_picture.py
	DEF_FILE=$(RESULTS)/6_final.def CLUSTER_REPORT=$(REPORTS)/3_spare_clusters.rpt IMAGE_FILE=$@ \
	  klayout -zz -r flow/spare_picture.py > $(LOGS)/6_spare_picture.log 2>&1 \
	  || { tail -5 $(LOGS)/6_spare_picture.log; exit 1; }

# Worst register slack around each spare cluster, one session a corner on
# the views' parasitics
SPARE_SLACK = $(foreach corner,SS FF,$(VIEWS)/menkib_rpf_spare_slack_$(corner).tsv)

$(VIEWS)/menkib_rpf_spare_slack_%.tsv: $(VIEWS)/menkib_rpf.lef scripts/spare_slack.tcl
	CHECK_CORNER=$* CHECK_DEF=$(VIEW_RESULTS)/6_final.def CHECK_SPEF=$(VIEWS)/menkib_rpf.spef \
	  SPARE_CLUSTERS=$(VIEW_REPORTS)/3_spare_clusters.rpt SPARE_SLACK=$@ \
	  openroad -no_init -no_splash -exit scripts/spare_slack.tcl > $(VIEW_LOGS)/7_spare_slack_$*.log 2>&1 \
	  || { tail -5 $(VIEW_LOGS)/7_spare_slack_$*.log; exit 1; }

.PHONY: view-files
view-files: $(VIEWS)/menkib_rpf.lef $(CLOCK_VIEWS) $(TIMING_VIEWS) $(SPARE_LIST) $(SPARE_SLACK)

views: view-files $(ROUTED_PICTURE) $(UNIT_PICTURE) $(SPARE_PICTURE)

# ---------------------------------------------------------------------------
# Views at the level above
# ---------------------------------------------------------------------------

# Slack of each port group through the final views in the chip harness,
# compared with flat timing of the routed block, one session a corner and
# side.
LEVEL_TABLES = $(foreach side,flat harness,$(foreach corner,$(VIEW_CORNERS),$(LEVEL_WORK)/$(side)_$(corner).tsv))

$(LEVEL_WORK)/harness_%.tsv: $(VIEWS)/menkib_rpf_%.lib $(VIEWS)/menkib_rpf_clock_%.rpt $(LEVEL_FILES) \
  $(HARNESS_SDC) constraints/menkib_rpf.harness.sdc
	@mkdir -p $(LEVEL_WORK)
	LEVEL_SIDE=harness LEVEL_CORNER=$* \
	  $(LAYOUT_EXE) -threads 4 -exit -no_splash scripts/level_above.tcl \
	  > $(LEVEL_WORK)/harness_$*.log 2>&1 || { tail -20 $(LEVEL_WORK)/harness_$*.log; exit 1; }

.PHONY: level-above
level-above: $(LEVEL_TABLES)
	tclsh scripts/level_above_compare.tcl $(LEVEL_WORK)

# ---------------------------------------------------------------------------
# Cleaning
# ---------------------------------------------------------------------------

clean-flow:
	rm -rf $(BUILD) $(VIEWS) $(START_WORK) $(CHAIN_WORK)

# ---------------------------------------------------------------------------
# Checks, equivalence, models and sign-off
# ---------------------------------------------------------------------------

include eco/releases.mk
include eco/counter_proof.mk
include scripts/checks.mk
include scripts/gap.mk
include tools/equiv.mk
include tools/bench.mk
include model/model.mk
include signoff/signoff.mk
