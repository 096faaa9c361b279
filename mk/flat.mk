# ============================================================================
# flat.mk  Flat timing of the whole block, by mode and corner
# ============================================================================

STA           ?= sta
FLAT_DIR      := $(BUILD)/flat
FLAT_THREADS  ?= 2
FLAT_JOBS     ?= 4
FLAT_TIMEOUT  ?= 3600

TOP_NETLIST   ?= $(BUILD)/hdisp_top/6_final.v
SLICE_NETLIST ?= $(BUILD)/hdisp_slice/6_final.v
TOP_SPEF      ?= $(BUILD)/hdisp_top/6_final.spef
SLICE_SPEF    ?= $(BUILD)/hdisp_slice/6_final.spef

# Revision B's slice, from the ECO's routed database
REV_B_SLICE_NETLIST ?= $(REV_B_DIR)/6_final.v
REV_B_SLICE_SPEF    ?= $(REV_B_DIR)/6_final.spef

# Only for runs before the top is routed: TOP_SPEF empty and this set to 1.
# The top's nets are then timed without parasitics and every verdict fails.
FLAT_TOP_UNEXTRACTED ?= 0

FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff

FLAT_ENV = TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
           TOP_SPEF=$(TOP_SPEF) SLICE_SPEF=$(SLICE_SPEF) TOP_UNEXTRACTED=$(FLAT_TOP_UNEXTRACTED)

.PHONY: flat-timing flat-timing-b flat-timing-bad $(addprefix flat-session-,$(FLAT_SESSIONS))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session a mode and corner: $(1) folder, $(2) mode, $(3) corner, $(4)
# extra environment. A crash, a time-out or a log without its verdict line
# is written down as a failing verdict.
define flat_session
	@mkdir -p $(1)
	@rm -f $(1)/summary.rpt $(1)/verdict
	@echo "flat timing $(2) $(3)"
	@status=0; \
	$(FLAT_ENV) $(4) MODE=$(2) CORNER=$(3) OUT_DIR=$(1) timeout $(FLAT_TIMEOUT) \
	    $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/flat_timing.tcl \
	    > $(1)/flat.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^FLAT (PASS|FAIL) ' $(1)/flat.log | tail -n 1); \
	if [ -z "$$verdict" ] || { [ $$status -ne 0 ] && [ "$${verdict#FLAT FAIL}" = "$$verdict" ]; }; then \
	    verdict="FLAT FAIL $(2) $(3): exit status $$status, see $(1)/flat.log"; \
	fi; \
	echo "$$verdict" > $(1)/verdict
endef

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	$(call flat_session,$(FLAT_DIR)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
flat-timing:
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/verdict)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@for session in $(FLAT_SESSIONS); do \
	    grep -hE '^(PASS|FAIL) |WNS|insertion|skew|run time' $(FLAT_DIR)/$$session/summary.rpt 2>/dev/null \
	        | sed "s/^/$$session  /"; \
	done
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    cat $(FLAT_DIR)/$$session/verdict 2>/dev/null || { echo "FLAT FAIL $$session: no verdict"; failed=1; continue; }; \
	    grep -qx "FLAT PASS .*" $(FLAT_DIR)/$$session/verdict || failed=1; \
	done; \
	exit $$failed

# Revision B's slice netlist and parasitics in the same top and sessions,
# with a folder of its own. A missing file fails every session.
flat-timing-b:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/rev_b \
	    SLICE_NETLIST=$(REV_B_SLICE_NETLIST) SLICE_SPEF=$(REV_B_SLICE_SPEF)

# Each damaged input must fail its session, and fail on the item it breaks
define flat_expect_fail
	@grep -qx 'FLAT FAIL func ss' $(1)/verdict || \
	    { cat $(1)/verdict; echo "flat timing did not fail with $(2)"; exit 1; }
	@grep -E '^FAIL $(3):' $(1)/summary.rpt || \
	    { echo "flat timing failed with $(2), but not on $(3)"; exit 1; }
endef

# The unlinked case names, for one slice copy, a module that no netlist holds
flat-timing-bad:
	@test -s $(TOP_NETLIST) || { echo "flat-timing-bad: no top netlist $(TOP_NETLIST)"; exit 1; }
	@mkdir -p $(FLAT_DIR)/bad
	@sed 's/^\( *\)hdisp_slice u_slice7 /\1hdisp_slice_missing u_slice7 /' $(TOP_NETLIST) > $(FLAT_DIR)/bad/unlinked_top.v
	@test "$$(grep -c 'hdisp_slice_missing u_slice7 ' $(FLAT_DIR)/bad/unlinked_top.v)" -eq 1 || \
	    { echo "no u_slice7 in $(TOP_NETLIST)"; exit 1; }
	$(call flat_session,$(FLAT_DIR)/bad/missing_spef,func,ss,SLICE_SPEF=$(FLAT_DIR)/bad/missing.spef)
	$(call flat_expect_fail,$(FLAT_DIR)/bad/missing_spef,a missing slice SPEF,slice SPEF)
	$(call flat_session,$(FLAT_DIR)/bad/unlinked,func,ss,TOP_NETLIST=$(FLAT_DIR)/bad/unlinked_top.v)
	$(call flat_expect_fail,$(FLAT_DIR)/bad/unlinked,an unlinked slice copy,link)
	@awk '!id && /^\*[0-9]+ sp_vec/ {id = $$1} id && /^\*D_NET/ && $$2 == id {skip = 1} skip && /^\*END/ {skip = 0; next} !skip' \
	    $(TOP_SPEF) > $(FLAT_DIR)/bad/cut_top.spef
	@test "$$(grep -c '^\*D_NET' $(FLAT_DIR)/bad/cut_top.spef)" -lt "$$(grep -c '^\*D_NET' $(TOP_SPEF))" || \
	    { echo "no spine net to cut in $(TOP_SPEF)"; exit 1; }
	$(call flat_session,$(FLAT_DIR)/bad/cut_spef,func,ss,TOP_SPEF=$(FLAT_DIR)/bad/cut_top.spef)
	$(call flat_expect_fail,$(FLAT_DIR)/bad/cut_spef,a top SPEF without one spine net,parasitics)
	$(call flat_session,$(FLAT_DIR)/bad/tight_clock,func,ss,SDC_FILE=tests/cases/flat_tight_clock.sdc)
	$(call flat_expect_fail,$(FLAT_DIR)/bad/tight_clock,clk 300 ps shorter,setup)
	@echo "flat-timing-bad: each damaged input failed, as it must"
