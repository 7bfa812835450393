# ===========================================================================
# equiv.mk : equivalence of the layout netlists with the RTL
# ===========================================================================

# The prerequisites below are expanded as this file is read, so it must be
# included after the Makefile sets RESULTS, BUILD and NETLIST.
ifndef RESULTS
$(error tools/equiv.mk is included before RESULTS is set)
endif

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

EQUIV_ODB_place = $(RESULTS)/3_place.odb
EQUIV_ODB_route = $(RESULTS)/6_final.odb

EQUIV_TOP     = menkib_rpf
EQUIV_REMOVED = scan_out
EQUIV_RTL     = $(addprefix $(CURDIR)/,$(shell grep -v -E '^[[:space:]]*(\#|//|$$)' rtl/rtl.f))
EQUIV_STAGES  = $(BUILD)/synth/stages
EQUIV_BUILD   = $(CURDIR)/$(GRADE_DIR)/equiv
EQUIV_THREADS = 4
EQUIV_WALL_S ?= 1800

# Libraries as synthesis reads them, and the SLVT cells that the 1 GHz
# layout takes on its setup paths. The checker refuses paths through a
# symbolic link, so each one is resolved.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    = $(realpath \
  $(foreach flavor,LVT RVT SLVT, \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(foreach group,AO INVBUF OA SIMPLE, \
      $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz))) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib)

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

.PHONY: equiv equiv-place equiv-route
equiv: equiv-place

equiv-place: $(EQUIV_ODB_place)
equiv-route: $(EQUIV_ODB_route)

# The checker also refuses inputs in its own folder, so it runs in the real
# folder of build/equiv/<stage> and reads every input from in/ below it.
# Only exit 0 is a proof. An undecided run (exit 2), also one stopped by the
# wall budget, fails the target like a difference does.
equiv-place equiv-route: equiv-%: $(NETLIST)
	@rm -rf $(EQUIV_BUILD)/$* && mkdir -p $(EQUIV_BUILD)/$*/in

	$(SYNTH_TOOL) ref --top $(EQUIV_TOP) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_REMOVED) \
	  --findings $(EQUIV_BUILD)/$*/in/reference.findings \
	  -o $(EQUIV_BUILD)/$*/in/reference.v $(EQUIV_RTL) \
	  > $(EQUIV_BUILD)/$*/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/$*/reference.log; exit 1; }

	ODB_FILE=$(EQUIV_ODB_$*) REMOVE_PORTS="$(EQUIV_REMOVED)" \
	  VERILOG_FILE=$(EQUIV_BUILD)/$*/$(EQUIV_TOP).v \
	  CHECK_FILE=$(EQUIV_BUILD)/$*/in/$(EQUIV_TOP).v \
	  $(LAYOUT_EXE) -exit -no_splash -threads $(EQUIV_THREADS) \
	  $(CURDIR)/tools/equiv_netlist.tcl > $(EQUIV_BUILD)/$*/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/$*/netlist.log; exit 1; }

	cp -r $(EQUIV_STAGES) $(EQUIV_BUILD)/$*/in/stages
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	  sed -e "s#@LIBERTY_FILES@#$${libs%, }#" -e "s#@THREADS@#$(EQUIV_THREADS)#" \
	    -e "s#@WALL_S@#$(EQUIV_WALL_S)#" $(CURDIR)/tools/equiv_job.yaml \
	    > $(EQUIV_BUILD)/$*/job.yaml

	cd -P $(EQUIV_BUILD)/$* && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h Verdict $(EQUIV_BUILD)/$*/run.log; exit $$status
