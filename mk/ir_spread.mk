# ============================================================================
# ir_spread.mk  Top drop with each slice's current spread along its pins
# ============================================================================
# Stands in for the sign-off command's drop analysis of the top, which feeds
# each slice's current into one point a supply pin (flow/ir_spread.tcl).
# It reads the sign-off runs' power: run after signoff-slice and signoff-top.

IR_SPREAD_DIR     := $(BUILD)/ir_spread
IR_SPREAD_ODB     ?= $(BUILD)/hdisp_top/6_final.odb
IR_SPREAD_SLICE   ?= $(BUILD)/signoff/hdisp_slice-a/report.json
IR_SPREAD_TOP     ?= $(BUILD)/signoff/hdisp_top-a/power/instances.tsv
IR_SPREAD_LIMIT   := 2.0
IR_SPREAD_PIECE   := 2.7
IR_SPREAD_THREADS ?= 2

.PHONY: ir-spread ir-spread-bad

# Arguments: output folder, net, piece length. The solver's percentage line
# must be there and below the limit.
define ir_spread_run
	@mkdir -p $(1)
	@TOP_ODB=$(IR_SPREAD_ODB) SLICE_POWER=$(IR_SPREAD_SLICE) TOP_POWER=$(IR_SPREAD_TOP) NET=$(2) \
	    PIECE_UM=$(3) OUT_DIR=$(1) openroad -no_init -exit -threads $(IR_SPREAD_THREADS) flow/ir_spread.tcl \
	    > $(1)/$(2).log 2>&1 || { tail -n 5 $(1)/$(2).log; echo "ir-spread: $(2) did not run"; exit 1; }
	@grep -q '^IR_SPREAD $(2) ' $(1)/$(2).log || { echo "ir-spread: no IR_SPREAD line in $(1)/$(2).log"; exit 1; }
	@awk -v net=$(2) -v limit=$(IR_SPREAD_LIMIT) \
	    '/^Percentage drop *:/ { seen = 1; value = $$4 } \
	     END { if (!seen) { print "ir-spread: " net " no percentage line"; exit 1 } \
	           printf "%s %s: %.2f%% (at most %.1f%%)\n", (value <= limit ? "PASS" : "FAIL"), net, value, limit; \
	           exit (value <= limit ? 0 : 1) }' $(1)/$(2).log
endef

ir-spread:
	@status=0; \
	$(MAKE) --no-print-directory ir-spread-VDD || status=1; \
	$(MAKE) --no-print-directory ir-spread-VSS || status=1; \
	exit $$status

ir-spread-VDD ir-spread-VSS: ir-spread-%:
	$(call ir_spread_run,$(IR_SPREAD_DIR),$*,$(IR_SPREAD_PIECE))

# The same analysis with whole pins, the sign-off command's model, must
# fail on VDD
ir-spread-bad:
	@if $(MAKE) --no-print-directory ir-spread-whole-VDD; then \
	    echo "ir-spread-bad: the drop with whole pins passed"; exit 1; fi
	@echo "ir-spread-bad: the check failed with the slices' current at one point a pin, as it must"

ir-spread-whole-VDD:
	$(call ir_spread_run,$(IR_SPREAD_DIR)/whole,VDD,0)
