# ===========================================================================
# gap.mk : failing endpoints of a routed layout by path group
# ===========================================================================

# make gap-report times a routed layout at one corner with the constraints
# of a speed grade, and writes the failing endpoints by path group with the
# worst paths of each group (scripts/gap_report.tcl). The defaults are the
# 900 MHz build in build/ against the 1 GHz func constraints at SS;
# GAP_CORNER=FF gives the hold picture. Outputs: $(GAP_WORK)/gap_CORNER.rpt,
# gap_CORNER_{setup,hold}{,_all,_endpoints}.tsv and gap_CORNER.log.
#
# The layout tool reads the .odb. openroad reads an older database, so it
# is given the .def instead (GAP_TOOL=openroad GAP_ODB=.../6_final.def);
# it takes minutes to read, and its figures are those of the sign-off's
# timer. Scan enable is held at 0 as the sign-off does in func mode, so
# the layout flow's SCAN_ENABLE_FREE is taken out of the environment.

GAP_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GAP_ODB          ?= $(GAP_ROOT)/build/flow/results/asap7/menkib_rpf/base/6_final.odb
GAP_SPEF         ?= $(GAP_ROOT)/build/views/menkib_rpf.spef
GAP_SDC          ?= $(GAP_ROOT)/constraints/menkib_rpf_1ghz.func.sdc
GAP_CORNER       ?= SS
GAP_WORK         ?= $(GAP_ROOT)/build/gap
GAP_PATHS        ?= 3
GAP_JOINT_INPUTS ?= 0
GAP_TOOL         ?= $(LAYOUT_EXE)
GAP_THREADS      ?= 4

.PHONY: gap-report
gap-report:
	@test -n "$(GAP_TOOL)" || { echo "gap-report: no timer; LAYOUT_EXE (tools/tools.mk) or GAP_TOOL names one"; exit 1; }
	@mkdir -p $(GAP_WORK)
	@env -u SCAN_ENABLE_FREE GAP_ODB=$(GAP_ODB) GAP_SPEF=$(GAP_SPEF) GAP_SDC=$(GAP_SDC) \
	  GAP_CORNER=$(GAP_CORNER) GAP_WORK=$(GAP_WORK) GAP_PATHS=$(GAP_PATHS) \
	  GAP_JOINT_INPUTS=$(GAP_JOINT_INPUTS) \
	  $(GAP_TOOL) -threads $(GAP_THREADS) -exit -no_splash $(GAP_ROOT)/scripts/gap_report.tcl \
	  > $(GAP_WORK)/gap_$(GAP_CORNER).log 2>&1; status=$$?; \
	  grep -E '^(gap_report:|setup at |hold at |named )' $(GAP_WORK)/gap_$(GAP_CORNER).log; \
	  if [ $$status -eq 0 ] && ! grep -q '^gap_report: wrote ' $(GAP_WORK)/gap_$(GAP_CORNER).log; then \
	    echo "gap-report: the timer ended without the report"; status=1; fi; \
	  if [ $$status -ne 0 ]; then echo "gap-report: exit $$status, see $(GAP_WORK)/gap_$(GAP_CORNER).log"; fi; \
	  exit $$status
