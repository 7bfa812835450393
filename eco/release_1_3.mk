# ===========================================================================
# release_1_3.mk : release 1.3 RTL tree, synthesis and gate comparison
# ===========================================================================

# The tree's own RTL stays that of release 1.2. Release 1.3 is built in a
# copy of the tree with its patches applied: the function, then the
# structure for new base layers, then the bench. The metal-only attempt
# takes the function and bench patches alone.
ECO13_WORK    = $(CURDIR)/build/eco13
ECO13_TREE    = $(ECO13_WORK)/tree
ECO13_SYNTH   = $(ECO13_WORK)/synth
ECO13_STAMPS  = $(ECO13_WORK)/stamps
ECO13_PATCHES = eco/release_1_3_rtl.patch $(wildcard eco/release_1_3_bench.patch)

.PHONY: eco13-tree eco13-synth eco13-compare

# ---------------------------------------------------------------------------
# Patched tree
# ---------------------------------------------------------------------------

ECO13_COPIED = $(shell find rtl tb constraints -type f | sort) design.json tools/synth.tcl

$(ECO13_STAMPS)/tree.key: FORCE
	@mkdir -p $(ECO13_STAMPS)
	$(call content_key,$(ECO13_COPIED) $(ECO13_PATCHES))

# The tree is made afresh on every change, so that no patch is applied twice
$(ECO13_TREE)/patches.sha256: $(ECO13_STAMPS)/tree.key
	rm -rf $(ECO13_TREE)
	mkdir -p $(ECO13_TREE)
	cp --parents $(ECO13_COPIED) $(ECO13_TREE)
	for patch in $(ECO13_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO13_TREE) < $$patch || exit 1; \
	done
	sha256sum $(ECO13_PATCHES) > $@

# The sign-off reads its design description from the project's root, so
# the patched tree's own is copied with every path led into the tree
ECO13_DESIGN = $(ECO13_WORK)/design.json

$(ECO13_DESIGN): $(ECO13_TREE)/patches.sha256
	python3 eco/lead_design.py $(ECO13_TREE)/design.json build/eco13/tree $@

eco13-tree: $(ECO13_TREE)/patches.sha256 $(ECO13_DESIGN)

# ---------------------------------------------------------------------------
# Release 1.3 tree for new base layers
# ---------------------------------------------------------------------------

R13_WORK    = $(CURDIR)/build/release_1_3
R13_TREE    = $(R13_WORK)/tree
R13_SYNTH   = $(R13_WORK)/synth
R13_STAMPS  = $(R13_WORK)/stamps
R13_PATCHES = eco/release_1_3_rtl.patch eco/release_1_3_structure.patch eco/release_1_3_bench.patch
R13_DESIGN  = $(R13_WORK)/design.json

$(R13_STAMPS)/tree.key: FORCE
	@mkdir -p $(R13_STAMPS)
	$(call content_key,$(ECO13_COPIED) $(R13_PATCHES))

$(R13_TREE)/patches.sha256: $(R13_STAMPS)/tree.key
	rm -rf $(R13_TREE)
	mkdir -p $(R13_TREE)
	cp --parents $(ECO13_COPIED) $(R13_TREE)
	for patch in $(R13_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(R13_TREE) < $$patch || exit 1; \
	done
	sha256sum $(R13_PATCHES) > $@

$(R13_DESIGN): $(R13_TREE)/patches.sha256
	python3 eco/lead_design.py $(R13_TREE)/design.json build/release_1_3/tree $@

.PHONY: r13-tree r13-synth
r13-tree: $(R13_TREE)/patches.sha256 $(R13_DESIGN)

R13_NETLIST = $(R13_SYNTH)/menkib_rpf.v

$(R13_STAMPS)/synth.key: $(R13_TREE)/patches.sha256 FORCE
	@cd $(R13_TREE) && sha256sum rtl/rtl.f $$(cat rtl/rtl.f) \
	  $(filter-out constraints/menkib_rpf.views.sdc constraints/menkib_rpf.harness.sdc,\
	    $(wildcard constraints/*.sdc)) > $@.new
	@sha256sum $(CURDIR)/tools/synth.tcl $(CURDIR)/tools/tools.mk >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_NETLIST): $(R13_STAMPS)/synth.key
	@mkdir -p $(R13_SYNTH)
	$(SYNTH_RUN) $(R13_TREE) $(R13_SYNTH) > $(R13_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(R13_SYNTH)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(R13_SYNTH)/synth.log || true
	@cat $(R13_SYNTH)/units.rpt

r13-synth: $(R13_NETLIST)

# ---------------------------------------------------------------------------
# Synthesis of the patched tree
# ---------------------------------------------------------------------------

# Keyed on the tree's synthesis inputs alone, so that a change of the bench
# patch does not start synthesis again
ECO13_NETLIST = $(ECO13_SYNTH)/menkib_rpf.v

$(ECO13_STAMPS)/synth.key: $(ECO13_TREE)/patches.sha256 FORCE
	@cd $(ECO13_TREE) && sha256sum rtl/rtl.f $$(cat rtl/rtl.f) \
	  $(filter-out constraints/menkib_rpf.views.sdc constraints/menkib_rpf.harness.sdc,\
	    $(wildcard constraints/*.sdc)) > $@.new
	@sha256sum $(CURDIR)/tools/synth.tcl $(CURDIR)/tools/tools.mk >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO13_NETLIST): $(ECO13_STAMPS)/synth.key
	@mkdir -p $(ECO13_SYNTH)
	$(SYNTH_RUN) $(ECO13_TREE) $(ECO13_SYNTH) > $(ECO13_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO13_SYNTH)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO13_SYNTH)/synth.log || true
	@cat $(ECO13_SYNTH)/units.rpt

eco13-synth: $(ECO13_NETLIST)

# ---------------------------------------------------------------------------
# Gates changed against release 1.2
# ---------------------------------------------------------------------------

# Cells are matched from the registers and ports inward on the slow-corner
# libraries that synthesis reads
ECO13_LIBS    = $(call eco_libs,SS)
ECO13_COMPARE = $(ECO13_WORK)/compare.rpt

$(ECO13_COMPARE): $(NETLIST) $(ECO13_NETLIST) eco/gate_compare.py
	python3 eco/gate_compare.py --old $(NETLIST) --new $(ECO13_NETLIST) \
	  --report $@ $(ECO13_LIBS)

eco13-compare: $(ECO13_COMPARE)

# ---------------------------------------------------------------------------
# Netlist patch on the routed release 1.2 layout
# ---------------------------------------------------------------------------

# The points of the release 1.2 netlist are found by function, the spares
# by name in the spare list, and the patch is proved by simulation against
# the synthesized release 1.3 netlist
ECO13_POINTS      = $(ECO13_WORK)/points
ECO13_CONNECTIONS = $(ECO13_POINTS)/connections.tsv
ECO13_POINT_FILES = eco/eco_points.py eco/eco_points_sim.py eco/gate_compare.py

$(ECO13_CONNECTIONS): $(RESULTS)/6_final.def $(SPARE_LIST) $(SPARE_SLACK) $(ECO13_POINT_FILES)
	@mkdir -p $(ECO13_POINTS)
	python3 eco/eco_points.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	  --spares $(SPARE_LIST) --slack-setup $(VIEWS)/menkib_rpf_spare_slack_SS.tsv \
	  --slack-hold $(VIEWS)/menkib_rpf_spare_slack_FF.tsv --out $(ECO13_POINTS) $(ECO13_LIBS) \
	  > $(ECO13_POINTS)/eco_points.log 2>&1 || { tail -20 $(ECO13_POINTS)/eco_points.log; exit 1; }

$(ECO13_POINTS)/check.rpt: $(ECO13_CONNECTIONS) $(ECO13_NETLIST) eco/eco_points_check.py
	python3 eco/eco_points_check.py --patched $(ECO13_POINTS)/menkib_rpf.v \
	  --reference $(ECO13_NETLIST) --original $(RESULTS)/6_final.v --report $@ $(ECO13_LIBS)
	@tail -1 $@

.PHONY: eco13-points eco13-edit
eco13-points: $(ECO13_POINTS)/check.rpt

# The edit and global route of the ECO stages, which judge the patch before
# any detailed routing
ECO13_SETTINGS = ECO_EDIT=flow/eco/return_off.tcl ECO_EDIT_INPUTS=$(ECO13_CONNECTIONS) \
  ECO_CONNECTIONS=$(ECO13_CONNECTIONS) ECO_METAL_ONLY=1

eco13-edit: $(ECO13_POINTS)/check.rpt
	$(MAKE) --no-print-directory $(ECO_RESULTS)/eco_1_edit.odb $(ECO13_SETTINGS) \
	  ECO_CELLS="$$(awk -F'\t' '$$1 ~ /^spare_/ {print $$1}' $(ECO13_CONNECTIONS) | sort -u | tr '\n' ' ')"

# Scan shift through all 16 chains of the patched netlist. The spare
# flip-flop goes into the chain ahead of the register whose scan input the
# patch moves to it.
ECO13_CHAINS = $(ECO13_WORK)/scan/scan_chains.tsv

# chain_with_flop CONNECTIONS writes the block's chains with the spare
# flip-flop of the connection list put ahead of the register whose scan
# input the patch moves to it
define chain_with_flop
	flop=$$(awk -F'\t' '$$2 == "SI" && $$1 ~ /^spare_/ {print $$1}' $(1)); \
	next=$$(awk -F'\t' '$$2 == "SI" && $$1 !~ /^spare_/ {print $$1}' $(1)); \
	test -n "$$flop" -a -n "$$next" || { echo "eco13: no scan link in the patch"; exit 1; }; \
	awk -F'\t' -v OFS='\t' -v flop="$$flop" -v next_flop="$$next" \
	  'NR == 1 {print; next} \
	   {name = $$4; gsub(/\\/, "", name)} \
	   name == next_flop {print $$1, $$2, "flop", flop, $$5; shift[$$1] = 1; found = 1} \
	   {if ($$1 in shift) $$2 = $$2 + 1; print} \
	   END {if (!found) exit 1}' $(RESULTS)/scan_chains.tsv > $@.new
	mv $@.new $@
endef

$(ECO13_CHAINS): $(ECO13_CONNECTIONS) $(RESULTS)/scan_chains.tsv
	@mkdir -p $(dir $@)
	$(call chain_with_flop,$(ECO13_CONNECTIONS))

.PHONY: eco13-scan
eco13-scan: $(ECO13_CHAINS) $(ECO13_POINTS)/check.rpt
	tclsh scripts/scan_shift_sim.tcl -netlist $(ECO13_POINTS)/menkib_rpf.v -chains $(ECO13_CHAINS) \
	  -work $(ECO13_WORK)/scan/sim

# Picture of the spares that the edit uses, with each changed net drawn as
# a spanning tree over its cells (the README's release 1.3 picture)
ECO13_PICTURE = $(ECO13_WORK)/menkib_rpf_eco13.png

$(ECO13_PICTURE): $(ECO_RESULTS)/eco_1_edit.def $(ECO13_CONNECTIONS) eco/eco_picture.py
	DEF_FILE=$(ECO_RESULTS)/eco_1_edit.def CONNECTIONS=$(ECO13_CONNECTIONS) IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r eco/eco_picture.py

.PHONY: eco13-picture
eco13-picture: eco13-edit
	$(MAKE) --no-print-directory $(ECO13_PICTURE)

# ---------------------------------------------------------------------------
# Release 1.3 in new cells on the routed release 1.2 layout
# ---------------------------------------------------------------------------

# The same points as the metal-only patch, found by function, with new
# cells in place of the spares but for the control bit's flip-flop, which
# the ECO plan takes from cluster c03 because it already hangs on ctl_clk
R13_POINTS     = $(R13_WORK)/points
R13_CELLS      = $(R13_POINTS)/cells.tsv
R13_FLOP       = spare_c03_flop_1
R13_ECO_WORK   = $(CURDIR)/build/eco_all
R13_ECO_RESULTS = $(R13_ECO_WORK)/results/asap7/menkib_rpf/base
R13_ECO_REPORTS = $(R13_ECO_WORK)/reports/asap7/menkib_rpf/base

$(R13_CELLS): $(RESULTS)/6_final.def eco/eco_all_points.py $(ECO13_POINT_FILES)
	@mkdir -p $(R13_POINTS)
	python3 eco/eco_all_points.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	  --flop $(R13_FLOP) --out $(R13_POINTS) $(ECO13_LIBS) \
	  > $(R13_POINTS)/eco_all_points.log 2>&1 || { tail -20 $(R13_POINTS)/eco_all_points.log; exit 1; }
	@tail -1 $(R13_POINTS)/eco_all_points.log

R13_SETTINGS = ECO_WORK=$(R13_ECO_WORK) ECO_EDIT=flow/eco/return_off_all.tcl \
  ECO_EDIT_INPUTS="$(R13_CELLS) $(R13_POINTS)/connections.tsv" \
  ECO_CELL_LIST=$(R13_CELLS) ECO_CONNECTIONS=$(R13_POINTS)/connections.tsv ECO_METAL_ONLY=0 \
  ECO_CELLS="eco13_*"

.PHONY: r13-points r13-edit r13-eco r13-views
r13-points: $(R13_CELLS)

r13-edit: $(R13_CELLS)
	$(MAKE) --no-print-directory $(R13_ECO_RESULTS)/eco_1_edit.odb $(R13_SETTINGS)

# Scan chains of the new layout, with the bit's flip-flop in chain 4
R13_CHAINS = $(R13_ECO_RESULTS)/scan_chains.tsv

$(R13_CHAINS): $(R13_POINTS)/connections.tsv $(RESULTS)/scan_chains.tsv
	@mkdir -p $(dir $@)
	$(call chain_with_flop,$(R13_POINTS)/connections.tsv)

# The start is the routed release 1.2 layout that make builds from the
# tree, checked against the checksums of the build of runs s18, s20 and
# s22 (routed DEF 99dca53f), written by make r13-start-sums
R13_START_SUMS = flow/eco/release_1_2.sha256

.PHONY: r13-start r13-start-sums r13-start-selftest
r13-start: $(RESULTS)/6_final.odb
	cd $(RESULTS) && sha256sum --check --strict $(CURDIR)/$(R13_START_SUMS)

r13-start-sums:
	cd $(RESULTS) && sha256sum 6_final.def 6_final.v 6_final.sdc scan_chains.tsv > $(CURDIR)/$(R13_START_SUMS)

# The check must refuse a start whose DEF differs; the case holds the
# checksums with one digit of the DEF's changed
r13-start-selftest: $(RESULTS)/6_final.odb
	@if (cd $(RESULTS) && sha256sum --check --strict --quiet \
	      $(CURDIR)/tests/cases/r13_start_wrong.sha256) > /dev/null 2>&1; then \
	  echo "r13-start-selftest: FAIL, a wrong DEF checksum was accepted"; exit 1; \
	else \
	  echo "r13-start-selftest: PASS, a wrong DEF checksum was refused"; \
	fi

# Detailed route, repair of the new cells, refill, final files and GDS
r13-eco: r13-start $(R13_CELLS) $(R13_CHAINS)
	$(MAKE) --no-print-directory $(R13_ECO_RESULTS)/6_final.gds $(R13_SETTINGS)

# Views of the new layout, in folders of their own
R13_VIEW_SETTINGS = $(R13_SETTINGS) VIEW_RESULTS=$(R13_ECO_RESULTS) VIEW_REPORTS=$(R13_ECO_REPORTS) \
  VIEW_LOGS=$(R13_ECO_WORK)/logs/asap7/menkib_rpf/base VIEW_STAMPS=$(R13_STAMPS) \
  VIEW_KEY_INPUT=$(R13_ECO_WORK)/stamps/final.key VIEWS=$(R13_WORK)/views \
  VIEW_MODELS=$(R13_WORK)/view_models LEVEL_WORK=$(R13_WORK)/level_above

r13-views: r13-eco
	$(MAKE) --no-print-directory view-files $(R13_VIEW_SETTINGS)

# The routed netlist against the function alone: simulated beside the
# synthesized RTL of the function patch, without the structure patch, so
# that the structure is judged against the function, not against itself
R13_FUNCTION_CHECK = $(R13_WORK)/function_check.rpt

$(R13_FUNCTION_CHECK): $(R13_ECO_RESULTS)/6_final.v $(ECO13_NETLIST) eco/eco_points_check.py
	python3 eco/eco_points_check.py --patched $(R13_ECO_RESULTS)/6_final.v --reference $(ECO13_NETLIST) \
	  --original $(RESULTS)/6_final.v --report $@ $(ECO13_LIBS)
	@tail -1 $@

.PHONY: r13-function-check
r13-function-check: eco13-synth
	$(MAKE) --no-print-directory $(R13_FUNCTION_CHECK)

# Picture of the new cells over the release 1.3 layout, with each changed
# net drawn as a spanning tree over its cells (the README's picture)
R13_PICTURE = $(R13_WORK)/menkib_rpf_r13.png

$(R13_PICTURE): $(R13_ECO_RESULTS)/6_final.def $(R13_POINTS)/connections.tsv eco/eco_picture.py
	DEF_FILE=$(R13_ECO_RESULTS)/6_final.def CONNECTIONS=$(R13_POINTS)/connections.tsv IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r eco/eco_picture.py

.PHONY: r13-picture
r13-picture: r13-eco
	$(MAKE) --no-print-directory $(R13_PICTURE)
