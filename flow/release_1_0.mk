# ===========================================================================
# release_1_0.mk : release 1.0 rebuilt from its commit
# ===========================================================================

# Release 1.0 is the start of the release 1.1 chain. Its files are taken
# from the repository's history and built by that commit's own Makefile, so
# the build depends on no file changed since. A clone without that history
# cannot build it.
RELEASE_1_0   = 730483bb7ce33c062150a27ccf9d46f43dab7afb
START_WORK    = $(CURDIR)/build/release_1_0
START_RESULTS = $(START_WORK)/build/flow/results/asap7/menkib_rpf/base
START_SUMS    = eco/release_1_0.sha256

$(START_WORK)/Makefile:
	rm -rf $(START_WORK) && mkdir -p $(START_WORK)
	git archive --format=tar $(RELEASE_1_0) | tar -x -C $(START_WORK)

$(START_RESULTS)/6_final.odb: $(START_WORK)/Makefile
	$(MAKE) --no-print-directory -C $(START_WORK) gds

# The layout is byte for byte reproducible at a fixed thread count, so it
# must match the checksums of the build signed off in run s7
.PHONY: r10 r10-selftest
r10: $(START_RESULTS)/6_final.odb
	cd $(START_RESULTS) && sha256sum --check --strict $(CURDIR)/$(START_SUMS)

# The check must refuse a DEF that differs; the case holds the release
# checksums with one digit of the DEF's changed
r10-selftest: $(START_RESULTS)/6_final.odb
	@if (cd $(START_RESULTS) && sha256sum --check --strict --quiet \
	      $(CURDIR)/tests/cases/r10_final_wrong.sha256) > /dev/null 2>&1; then \
	  echo "r10-selftest: FAIL, a wrong DEF checksum was accepted"; exit 1; \
	else \
	  echo "r10-selftest: PASS, a wrong DEF checksum was refused"; \
	fi
