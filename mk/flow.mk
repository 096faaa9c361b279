# ============================================================================
# flow.mk  Slice implementation from RTL to placement
# ============================================================================

THREADS   ?= 8
YOSYS     ?= yosys
OPENROAD  ?= openroad

BUILD     ?= build
SLICE_DIR := $(BUILD)/hdisp_slice
SLICE_SDC ?= constraints/hdisp_slice.func.sdc
SLICE_RTL := rtl/hdisp_pkg.sv $(sort $(wildcard rtl/hdisp_slice*.sv)) \
             rtl/hdisp_ring_node.sv rtl/hdisp_skid.sv rtl/hdisp_sram_64x64.sv \
             rtl/hdisp_sync.sv rtl/hdisp_clock_gate.sv

SLICE_ENV := DESIGN=hdisp_slice BUILD_DIR=$(SLICE_DIR) THREADS=$(THREADS) \
             SDC_FILE=$(SLICE_SDC) CLOCK_PERIOD_PS=943

FLOW_COMMON := flow/platform.tcl flow/open.tcl
SLICE_LEVEL := $(wildcard flow/hdisp_slice/*.tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs and settings changes, never on
# dates alone: the stamp file is rewritten only when its content differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@echo "$(1): $(2)"
	@$(SLICE_ENV) $(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 || \
	    { tail -n 30 $(SLICE_DIR)/logs/$(1).log; echo "$(1) failed, see $(SLICE_DIR)/logs/$(1).log"; exit 1; }
endef

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(SLICE_DIR)/stamps/synth: FORCE $(SLICE_RTL) flow/synth.tcl flow/abc.script flow/platform.tcl
	$(call stamp,$(SLICE_RTL) $(YOSYS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/stamps/synth
	$(call run_stage,1_synth,RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)

$(SLICE_DIR)/stamps/scan: FORCE $(SLICE_DIR)/1_synth.v flow/scan_swap.tcl $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,scan)

$(SLICE_DIR)/1_scan.odb: $(SLICE_DIR)/stamps/scan
	$(call run_stage,1_scan,$(OPENROAD) -exit -no_splash flow/scan_swap.tcl)

$(SLICE_DIR)/stamps/floorplan: FORCE $(SLICE_DIR)/1_scan.odb flow/floorplan.tcl $(SLICE_LEVEL) $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,floorplan)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) -exit -no_splash flow/floorplan.tcl)

$(SLICE_DIR)/stamps/pdn: FORCE $(SLICE_DIR)/2_floorplan.odb flow/pdn.tcl $(SLICE_LEVEL) $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,pdn)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/stamps/pdn
	$(call run_stage,3_pdn,$(OPENROAD) -exit -no_splash flow/pdn.tcl)

$(SLICE_DIR)/stamps/place: FORCE $(SLICE_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan.tcl \
                          $(SLICE_LEVEL) $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,place)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/stamps/place
	$(call run_stage,4_place,$(OPENROAD) -exit -no_splash flow/place.tcl)

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
.PHONY: slice-synth slice-scan slice-floorplan slice-pdn slice-place \
        slice-check slice-check-bad slice-picture slice-congestion

slice-synth:     $(SLICE_DIR)/1_synth.v
slice-scan:      $(SLICE_DIR)/1_scan.odb
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn:       $(SLICE_DIR)/3_pdn.odb
slice-place:     $(SLICE_DIR)/4_place.odb

slice-check: $(SLICE_DIR)/4_place.odb
	$(call run_stage,check_floorplan,ODB=$< $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)' $(SLICE_DIR)/logs/check_floorplan.log

# A damaged copy of the placed slice must fail the check
slice-check-bad: $(SLICE_DIR)/4_place.odb
	$(call run_stage,damage,ODB=$< DAMAGED=$(SLICE_DIR)/damaged.odb $(OPENROAD) -exit -no_splash tests/cases/damage_slice.tcl)
	@$(SLICE_ENV) ODB=$(SLICE_DIR)/damaged.odb $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl \
	    > $(SLICE_DIR)/logs/check_damaged.log 2>&1; status=$$?; \
	    grep -E '^FAIL' $(SLICE_DIR)/logs/check_damaged.log; \
	    if [ $$status -eq 0 ]; then echo "check passed a damaged slice"; exit 1; fi; \
	    echo "check failed the damaged slice, as it must"

slice-picture: $(SLICE_DIR)/4_place.odb
	$(call run_stage,picture,ODB=$< PICTURE=$(SLICE_DIR)/reports/4_place.png $(OPENROAD) -exit -no_splash flow/picture.tcl)

# Trial global route for congestion, not a stage of the flow
slice-congestion: $(SLICE_DIR)/4_place.odb
	$(call run_stage,congestion,ODB=$< $(OPENROAD) -exit -no_splash flow/report_congestion.tcl)
	@grep -E 'GRT-0096|overflow|worst slack|tns|failing' $(SLICE_DIR)/logs/congestion.log | tail -n 12
