# ============================================================================
# signoff.mk  Whole build to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_DIR     := $(BUILD)/signoff
SIGNOFF_THREADS ?= 8

# Each level and revision by the name of its sign-off run
SIGNOFF_LEVELS := hdisp_slice-a hdisp_top-a hdisp_slice-b hdisp_top-b

# The project's own checks, each with its run on a damaged input
OWN_CHECKS := flat-timing flat-timing-b flat-timing-bad scan-shift-slice scan-shift-top scan-shift-bad \
              targets-check targets-check-bad slice-check slice-check-bad sim-x sim-x-bad \
              rev-b-count rev-b-count-bad rev-b-scan ir-spread ir-spread-bad

.PHONY: signoff signoff-slice signoff-top signoff-rev-b signoff-top-b own-checks

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The slice is routed and signed off before the top reads its views and its
# report, so the levels run one after the other.
signoff-slice:
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory slice-final THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_slice.toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_slice-a.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_slice-a.log; exit $$status

signoff-top: signoff-slice
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory top-abstract top-final THREADS=$(SIGNOFF_THREADS) TOP_THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_top.toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_top-a.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_top-a.log; exit $$status

# Revision B is made by the ECO on the routed revision A slice, and the
# variant's frozen check compares it with that database.
signoff-rev-b: signoff-slice
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory rev-b-final rev-b-tb THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_slice.toml -D rev=b -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_slice-b.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_slice-b.log; exit $$status

# The top with revision B slices keeps revision A's database and netlist. It
# is streamed again with revision B's slice layout and timed by revision B's
# hand-off LEF and Liberty, and its run writes build/signoff/hdisp_top-b.
signoff-top-b: signoff-top signoff-rev-b
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory rev-b-rtl rev-b-tb handoff-top-rev-b HANDOFF_THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/hdisp_top.toml -D rev=b -j $(SIGNOFF_THREADS) > $(SIGNOFF_DIR)/hdisp_top-b.log 2>&1; \
	    status=$$?; tail -n 4 $(SIGNOFF_DIR)/hdisp_top-b.log; exit $$status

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
# An OPEN verdict exits 0, so the verdict lines decide. The logs of an
# earlier run are removed first, because a level whose build failed must read
# as missing and not as its old verdict. A level passes only when the last
# verdict line of its log is SIGNOFF PASS for the run of its own name.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_DIR)/$(level).log)
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-top signoff-rev-b signoff-top-b || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    log=$(SIGNOFF_DIR)/$$level.log; \
	    verdict=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -n 1); \
	    if [ ! -f $$log ]; then \
	        verdict="no log $$log"; \
	    elif [ -z "$$verdict" ]; then \
	        verdict="no verdict in $$log"; \
	    fi; \
	    echo "$$level: $$verdict"; \
	    case "$$verdict" in \
	        "SIGNOFF PASS $$level:"*) ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	exit $$status
