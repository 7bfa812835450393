# ===========================================================================
# counter_proof.mk : formal proof of the event counters
# ===========================================================================

# Every path is relative to the project's root. The sign-off plants a fault
# in a copy of the project and its build, and a proof that named the tree by
# an absolute path would judge the real tree instead of the copy.
PROOF_SBY      = tests/cases/counter_proof/counter_proof.sby
PROOF_WORK     = build/proof
PROOF_SELFTEST = $(PROOF_WORK)/selftest_tree

.PHONY: counter-proof counter-proof-selftest

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# proof_task TASK runs one task of the proof and prints its verdict. Only a
# full proof by k-induction passes. A counterexample fails with its own
# line, and an undecided proof, an error or a missing status fails too.
define proof_task
mkdir -p $(PROOF_WORK); start=$$(date +%s); \
sby -f -d $(PROOF_WORK)/$(1) $(PROOF_SBY) $(1) > $(PROOF_WORK)/$(1).log 2>&1; code=$$?; \
seconds=$$(($$(date +%s) - start)); \
result=$$(cut -d' ' -f1 $(PROOF_WORK)/$(1)/status 2>/dev/null); \
if [ $$code -eq 0 ] && [ "$$result" = PASS ] \
   && grep -q 'successful proof by k-induction' $(PROOF_WORK)/$(1).log; then \
  echo "counter proof $(1): PASS, proved by k-induction in $$seconds s"; \
elif [ "$$result" = FAIL ]; then \
  echo "counter proof $(1): FAIL, counterexample in $(PROOF_WORK)/$(1)"; \
  sed -n 's/.*summary: *failed assertion \([^ ]*\).*/  failed: \1/p' $(PROOF_WORK)/$(1).log | sort -u; \
  exit 1; \
else \
  echo "counter proof $(1): no result ($${result:-no status}, exit $$code), see $(PROOF_WORK)/$(1).log"; \
  exit 1; \
fi
endef

counter-proof:
	@$(call proof_task,counters)
	@$(call proof_task,installer)

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------

# A copy of the counters in which REC_OFF takes a group's discarded returns
# with COUNT_EN 0. The proof must fail on that copy, and on its hold
# property, not on an error.
counter-proof-selftest:
	@rm -rf $(PROOF_SELFTEST)
	@mkdir -p $(PROOF_SELFTEST)/rtl
	@cp rtl/rpf_pkg.sv rtl/rpf_event_counters.sv $(PROOF_SELFTEST)/rtl
	@patch -s -p1 -d $(PROOF_SELFTEST) < tests/cases/counter_proof/count_en_ignored.patch
	@($(call proof_task,selftest)) > $(PROOF_WORK)/selftest.out; status=$$?; \
	  cat $(PROOF_WORK)/selftest.out; \
	  if [ $$status -ne 0 ] && grep -q ': FAIL, counterexample' $(PROOF_WORK)/selftest.out \
	     && grep -q 'failed: counter_proof.disabled_holds' $(PROOF_WORK)/selftest.out; then \
	    echo "counter-proof-selftest: PASS, the proof refused counting with COUNT_EN 0"; \
	  else \
	    echo "counter-proof-selftest: FAIL, the proof did not refuse counting with COUNT_EN 0"; \
	    exit 1; \
	  fi
