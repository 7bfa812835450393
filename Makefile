# ===========================================================================
# Makefile : Menkib-RPF build from RTL to placed layout
# ===========================================================================

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD   := $(CURDIR)/build/flow
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/menkib_rpf/base
REPORTS := $(BUILD)/reports/asap7/menkib_rpf/base
LOGS    := $(BUILD)/logs/asap7/menkib_rpf/base

.PHONY: all synth floorplan place clean-flow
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
SDC_FILES    = $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
NETLIST      = $(BUILD)/synth/menkib_rpf.v

$(STAMPS)/synth.key: FORCE
	$(call content_key,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth.key
	@mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(CURDIR) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log || true
	@cat $(BUILD)/synth/units.rpt

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

# The netlist above stands in for the flow's own synthesis step, and each
# stage is started by its do- target, so that the keys here decide reruns.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=4

FLOW_INPUTS = flow/config.mk $(wildcard flow/*.tcl) tools/tools.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	$(call content_key,$(STAMPS)/synth.key $(FLOW_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/menkib_rpf.func.sdc" > $(RESULTS)/1_2_yosys.sdc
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
# Cleaning
# ---------------------------------------------------------------------------

clean-flow:
	rm -rf $(BUILD)
