# ===========================================================================
# releases.mk : releases 1.2 to 1.3.1 from their build commit
# ===========================================================================

# Releases 1.2, 1.3 and 1.3.1 are built by the files of commit a496761, the
# build inputs of release 1.3.1, whose rtl/ and tb/ are those of the release
# 1.2 commit f994b64. Its own Makefile lays out release 1.2 from that RTL,
# applies the patches of eco/ for release 1.3 and swaps flavors for 1.3.1,
# and checks each start by its checksums. A clone without that history
# cannot build them.
#
# From release 1.7 on the tree's RTL gates three handshake outputs with the
# core reset, so it no longer holds release 1.3. The tree check and make
# signoff-releases, which judges release 1.3.1 against the tree's RTL and
# synthesis, run at commit d73e5a4, the last whose rtl/ and synthesis are
# those of release 1.3. Neither CI nor make signoff runs them. make r12 is
# still part of make signoff, as the start of the block's frozen abstract.
RELEASE_CHAIN = a4967618813cb754c6e4b6565a1e3ac3a311c223
CHAIN_WORK    = $(CURDIR)/build/release_chain
CHAIN_MAKE    = $(MAKE) --no-print-directory -C $(CHAIN_WORK)

R12_RESULTS  = $(CHAIN_WORK)/build/flow/results/asap7/menkib_rpf/base
R131_RESULTS = $(CHAIN_WORK)/build/eco_131/results/asap7/menkib_rpf/base
R131_SUMS    = eco/release_1_3_1.sha256

$(CHAIN_WORK)/Makefile:
	rm -rf $(CHAIN_WORK) && mkdir -p $(CHAIN_WORK)
	git archive --format=tar $(RELEASE_CHAIN) | tar -x -C $(CHAIN_WORK)

.PHONY: r12 r131 r131-sums r131-sums-write r131-sums-selftest r131-checks eco13-attempt

# Routed release 1.2, checked by the build commit against the checksums of
# its sign-off builds. It is the start of the frozen abstract of the block.
r12: $(CHAIN_WORK)/Makefile
	$(CHAIN_MAKE) r13-start

# Layout, views and picture of release 1.3.1, with the release 1.2 and 1.3
# layouts under it
r131: $(CHAIN_WORK)/Makefile
	$(CHAIN_MAKE) views
	$(CHAIN_MAKE) r13-tree r13-synth r131-views r131-picture
	$(MAKE) --no-print-directory r131-sums

# The routed release 1.3.1 must be that of run s26, byte for byte
r131-sums:
	cd $(R131_RESULTS) && sha256sum --check --strict $(CURDIR)/$(R131_SUMS)

r131-sums-write:
	cd $(R131_RESULTS) && sha256sum 6_final.def 6_final.v 6_final.sdc scan_chains.tsv \
	  > $(CURDIR)/$(R131_SUMS)

# The check must refuse a DEF that differs; the case holds the checksums
# with one digit of the DEF's changed
r131-sums-selftest:
	@if (cd $(R131_RESULTS) && sha256sum --check --strict --quiet \
	      $(CURDIR)/tests/cases/r131_final_wrong.sha256) > /dev/null 2>&1; then \
	  echo "r131-sums-selftest: FAIL, a wrong DEF checksum was accepted"; exit 1; \
	else \
	  echo "r131-sums-selftest: PASS, a wrong DEF checksum was refused"; \
	fi

# Own checks of release 1.3.1 on its layout and views, by the build
# commit's scripts
r131-checks: $(CHAIN_WORK)/Makefile
	$(CHAIN_MAKE) r131-checks r131-scan-shift r131-level-above

# The metal-only attempt at release 1.3 on the routed release 1.2 layout,
# judged by the build commit's own sign-off configuration, and its slack
# check, which misses as signoff/pending states
eco13-attempt: $(CHAIN_WORK)/Makefile
	$(CHAIN_MAKE) signoff-eco13

.PHONY: eco13-attempt-slack
eco13-attempt-slack: $(CHAIN_WORK)/Makefile
	$(CHAIN_MAKE) signoff-eco13-slack

# ---------------------------------------------------------------------------
# Tree check
# ---------------------------------------------------------------------------

# rtl/, tb/ and design.json must equal release 1.2 from its commit with the
# release 1.3 patches applied, file for file, and then the bench changes of
# release 1.4, which touch tb/ alone. Those are written by make
# tree-bench-patch from the tree's own tb/, so the check holds rtl/ and
# design.json to release 1.3 exactly and shows every bench change as one
# reviewable patch.
RELEASE_1_2   = f994b64d0fc279af70d5819a182c334f934f93f8
R13_PATCHES   = eco/release_1_3_rtl.patch eco/release_1_3_structure.patch eco/release_1_3_bench.patch
TREE_PATCHES  = $(R13_PATCHES) eco/release_1_4_bench.patch
TREE_WORK     = build/tree_check

.PHONY: tree-bench-patch
tree-bench-patch:
	bash scripts/tree_check.sh $(RELEASE_1_2) . $(TREE_WORK)/release_1_3 $(R13_PATCHES) > /dev/null || true
	( echo "Bench changes of release 1.4 on release 1.3, written by make tree-bench-patch"; echo; \
	  diff -ruN $(TREE_WORK)/release_1_3/expected/tb tb \
	    | sed -E -e 's#^diff -ruN .*##' -e 's#^--- $(TREE_WORK)/release_1_3/expected/(tb/[^\t]*).*#--- a/\1#' \
	      -e 's#^\+\+\+ (tb/[^\t]*).*#+++ b/\1#' | sed '/^$$/d' ) > eco/release_1_4_bench.patch.new
	grep -q '^+++ b/tb/' eco/release_1_4_bench.patch.new
	mv eco/release_1_4_bench.patch.new eco/release_1_4_bench.patch

.PHONY: tree-check tree-check-selftest
tree-check:
	bash scripts/tree_check.sh $(RELEASE_1_2) . $(TREE_WORK)/tree $(TREE_PATCHES)

# The check must refuse a tree with one RTL line changed
tree-check-selftest:
	@rm -rf $(TREE_WORK)/changed && mkdir -p $(TREE_WORK)/changed
	@cp -r rtl tb design.json $(TREE_WORK)/changed
	@patch -s -p1 -d $(TREE_WORK)/changed < tests/cases/tree_check/bank_unhashed.patch
	@if bash scripts/tree_check.sh $(RELEASE_1_2) $(TREE_WORK)/changed $(TREE_WORK)/selftest \
	      $(TREE_PATCHES) > $(TREE_WORK)/selftest.out 2>&1; then \
	  cat $(TREE_WORK)/selftest.out; echo "tree-check-selftest: FAIL, a changed tree passed"; exit 1; \
	elif grep -q '^tree check: rtl differs' $(TREE_WORK)/selftest.out; then \
	  echo "tree-check-selftest: PASS, a tree with one RTL line changed was refused"; \
	else \
	  cat $(TREE_WORK)/selftest.out; echo "tree-check-selftest: FAIL, the check did not run"; exit 1; \
	fi
