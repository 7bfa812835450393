# ===========================================================================
# model.mk : Murphi models of the tag protocol and install pipeline
# ===========================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_SECONDS ?= 300
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

# ---------------------------------------------------------------------------
# Models and variants
# ---------------------------------------------------------------------------

# Models that must pass. Two banks fit the time limit only with two
# records, and the last two are other legal ways to build the pending match.
MODEL_PASS := tag_protocol install_lookup lookup_two_banks lookup_match_r3 lookup_match_r1_only

lookup_two_banks.source       := install_lookup
lookup_two_banks.edit         := -e 's/^  BANKS       : 1;/  BANKS       : 2;/' \
                                 -e 's/^  RECORDS     : 3;/  RECORDS     : 2;/'

lookup_match_r3.source        := install_lookup
lookup_match_r3.edit          := -e 's/^  QUEUE_MATCH  : 1;/  QUEUE_MATCH  : 3;/' \
                                 -e 's/^  WRITE_WINDOW : 2;/  WRITE_WINDOW : 1;/'
lookup_match_r1_only.source   := install_lookup
lookup_match_r1_only.edit     := -e 's/^  WRITE_WINDOW : 2;/  WRITE_WINDOW : 0;/'

# Variants that break one rule and must report a counterexample. They run
# on one thread, so the trace printed is the same every time.
MODEL_FAIL := tag_late_old_lines tag_duplicate_fill lookup_newest_copy lookup_match_r3_short

tag_late_old_lines.source     := tag_protocol
tag_late_old_lines.threads    := 1
tag_late_old_lines.edit       := -e 's/^  L2_LATE_OLD_LINES : false;/  L2_LATE_OLD_LINES : true;/'
tag_late_old_lines.expect     := fill installed under another region\|fill from before a core reset accepted

tag_duplicate_fill.source     := tag_protocol
tag_duplicate_fill.threads    := 1
tag_duplicate_fill.edit       := -e 's/^  L2_DUPLICATES     : false;/  L2_DUPLICATES     : true;/'
tag_duplicate_fill.expect     := fill installed under another region\|duplicate fill accepted

lookup_newest_copy.source     := install_lookup
lookup_newest_copy.threads    := 1
lookup_newest_copy.edit       := -e 's/^  NEWEST_COPY  : false;/  NEWEST_COPY  : true;/'
lookup_newest_copy.expect     := record queued before R1 not returned

lookup_match_r3_short.source  := install_lookup
lookup_match_r3_short.threads := 1
lookup_match_r3_short.edit    := -e 's/^  QUEUE_MATCH  : 1;/  QUEUE_MATCH  : 3;/' \
                                 -e 's/^  WRITE_WINDOW : 2;/  WRITE_WINDOW : 0;/'
lookup_match_r3_short.expect  := record queued before R1 not returned

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.found)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.verifier

# Source of one model: the file itself, or a variant edited from another
$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),\
  $(eval $(MODEL_BUILD)/$(run).m: $(MODEL_DIR)/$(or $($(run).source),$(run)).m))

$(MODEL_BUILD)/%.m:
	@mkdir -p $(MODEL_BUILD)
	$(if $($*.edit),sed $($*.edit),cat) $^ > $@
	@if [ -n "$($*.source)" ] && cmp -s $^ $@; then \
	  echo "$*: edit changed nothing"; rm -f $@; exit 1; \
	fi

# Verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(or $($*.threads),$(MODEL_THREADS)) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_BUILD)/$*.c -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@if timeout $(MODEL_SECONDS) $< > $<.log 2>&1; then \
	  echo "$*: pass, $$(grep -a -E '^\s+[0-9]+ states, ' $<.log | tr -s ' \t' ' ')"; \
	else \
	  echo "$*: FAIL (exit $$?, limit $(MODEL_SECONDS) s)"; \
	  grep -a -A2 'error trace for' $<.log; \
	  exit 1; \
	fi
	@touch $@

$(MODEL_BUILD)/%.found: $(MODEL_BUILD)/%.verifier
	@if timeout $(MODEL_SECONDS) $< > $<.log 2>&1; then \
	  echo "$*: no counterexample found"; exit 1; \
	fi
	@grep -a -q '$($*.expect)' $<.log || { \
	  echo "$*: not the expected counterexample"; \
	  grep -a -A2 'error trace for' $<.log; exit 1; }
	@echo "$*: counterexample, $$(grep -a -A2 'error trace for' $<.log | tail -1 | sed 's/.*: //')"
	@grep -a -E '^(Startstate|Rule) ' $<.log | sed 's/^/    /'
	@touch $@
