# ============================================================================
# signoff.mk  Whole build to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_DIR     := $(BUILD)/signoff
SIGNOFF_THREADS ?= 8

# The project's own checks, each with its run on a damaged input
OWN_CHECKS := flat-timing flat-timing-bad scan-shift-slice scan-shift-top scan-shift-bad \
              targets-check targets-check-bad slice-check slice-check-bad sim-x sim-x-bad \
              rev-b-count rev-b-count-bad rev-b-scan ir-spread ir-spread-bad

.PHONY: signoff signoff-slice signoff-top signoff-rev-b own-checks

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The slice is routed and signed off before the top reads its views and its
# report, so the levels run one after the other.
signoff-slice:
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory slice-final THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_slice.toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_slice.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_slice.log; exit $$status

signoff-top: signoff-slice
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory top-abstract top-final THREADS=$(SIGNOFF_THREADS) TOP_THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_top.toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_top.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_top.log; exit $$status

# Revision B is made by the ECO on the routed revision A slice, and the
# variant's frozen check compares it with that database.
signoff-rev-b: signoff-slice
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory rev-b-final rev-b-tb THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_slice.toml -D rev=b -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_slice-b.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_slice-b.log; exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Every check runs, and the summary names each that failed
own-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    tail -n 3 $(SIGNOFF_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
# An OPEN verdict exits 0, so the verdict lines decide
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-top signoff-rev-b || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for level in hdisp_slice hdisp_top hdisp_slice-b; do \
	    grep -h '^SIGNOFF' $(SIGNOFF_DIR)/$$level.log | tail -n 1 | sed "s/^/$$level: /"; \
	    grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$$level.log || status=1; \
	done; \
	exit $$status
