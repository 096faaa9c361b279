# ============================================================================
# handoff.mk  Hand-off views of both levels and both slice revisions
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= 4

# Routed databases: revision A from the slice flow, revision B from the ECO
HANDOFF_REV_A ?= $(SLICE_DIR)
HANDOFF_REV_B ?= $(BUILD)/rev_b
HANDOFF_TOP   ?= $(TOP_BUILD)

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/extract.tcl flow/open.tcl flow/platform.tcl flow/view_limits.tcl

.PHONY: handoff handoff-rev-a handoff-rev-b handoff-slice handoff-top handoff-top-rev-b handoff-sdc-check-bad \
        handoff-pins-check-bad

define handoff_stage
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "$(1)"
	@THREADS=$(HANDOFF_THREADS) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || \
	    { tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; echo "$(1) failed, see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# Arguments: a short name, the design, its folder under the hand-off, its
# routed build folder, and the Liberty of the block inside it with % for the
# corner. The database, GDS and netlist are copies. The LEF comes from one
# session, and each corner's SPEF and Liberty from a session of its own, each
# redone when the content stamp of its inputs changes. The constraints of
# each mode are written on the routed database and copied in only once they
# pass flow/check_sdc.tcl.
define handoff_level
HANDOFF_$(1)_FILES := $(addprefix $(HANDOFF_DIR)/$(3)/,$(2).odb $(2).gds $(2).v $(2).lef $(2).pins.csv \
                $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc))
HANDOFF_$(1)_ENV   := DESIGN=$(2) BUILD_DIR=$(4) HANDOFF_ODB=$(4)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(3) \
              HANDOFF_WORK=$(HANDOFF_WORK)/$(3)

$(addprefix $(HANDOFF_DIR)/$(3)/$(2).,odb gds v): $(HANDOFF_DIR)/$(3)/$(2).%: $(4)/6_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(3)/stamps/lef: FORCE $(4)/6_final.odb $(HANDOFF_SCRIPTS)
	$$(call stamp,$(1) lef)

$(HANDOFF_DIR)/$(3)/$(2).lef: $(HANDOFF_WORK)/$(3)/stamps/lef
	$$(call handoff_stage,$(1)_lef,$$(HANDOFF_$(1)_ENV) HANDOFF_VIEW=lef openroad -no_init -exit flow/handoff.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(3)/stamps/$(corner)): $(HANDOFF_WORK)/$(3)/stamps/%: \
        FORCE $(4)/6_final.odb $(HANDOFF_SCRIPTS) constraints/$(2).func.sdc $(5)
	$$(call stamp,$(1) $$*)

$(HANDOFF_DIR)/$(3)/$(2)_%.lib $(HANDOFF_DIR)/$(3)/$(2)_%.spef: $(HANDOFF_WORK)/$(3)/stamps/%
	$$(call handoff_stage,$(1)_$$*,$$(HANDOFF_$(1)_ENV) SDC_FILE=constraints/$(2).func.sdc HANDOFF_VIEW=$$* $(if $(5),BLOCK_LIB=$$(subst %,$$*,$(5))) \
	    openroad -no_init -exit flow/handoff.tcl)

$(HANDOFF_DIR)/$(3)/$(2).%.sdc: $(4)/6_final.odb constraints/$(2).%.sdc flow/handoff_sdc.tcl flow/check_sdc.tcl \
                                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(3)/$(2)_$(corner).spef $(subst %,$(corner),$(5))) \
                                $(HANDOFF_DIR)/$(3)/$(2).v
	$$(call handoff_stage,$(1)_sdc_$$*,$$(HANDOFF_$(1)_ENV) SDC_FILE=constraints/$(2).$$*.sdc HANDOFF_MODE=$$* \
	    HANDOFF_SDC=$(HANDOFF_WORK)/$(3)/$(2).$$*.sdc $(if $(5),BLOCK_LIBS=$(subst %,%CORNER%,$(5))) \
	    openroad -no_init -exit flow/handoff_sdc.tcl)
	$$(call handoff_stage,$(1)_check_$$*,SDC=$(HANDOFF_WORK)/$(3)/$(2).$$*.sdc DESIGN=$(2) \
	    NETLIST=$(HANDOFF_DIR)/$(3)/$(2).v CHECK_WORK=$(HANDOFF_WORK)/$(3)/check_$$* \
	    $(if $(5),BLOCK_LIB=$(subst %,ss,$(5))) sta -no_init -no_splash -exit flow/check_sdc.tcl)
	@grep -E '^(PASS|FAIL)' $(HANDOFF_WORK)/logs/$(1)_check_$$*.log
	cp $(HANDOFF_WORK)/$(3)/$(2).$$*.sdc $$@

# Pin order from the placed pins
$(HANDOFF_DIR)/$(3)/$(2).pins.csv: $(4)/6_final.odb flow/pin_order.tcl
	@mkdir -p $$(@D)
	$$(call handoff_stage,$(1)_pins,ODB=$$< PIN_ORDER=$$@ openroad -no_init -exit flow/pin_order.tcl)
	@grep '^pin order' $(HANDOFF_WORK)/logs/$(1)_pins.log
endef

HANDOFF_SLICE_LIB := $(HANDOFF_DIR)/hdisp_slice/rev_a/hdisp_slice_%.lib

$(eval $(call handoff_level,rev_a,hdisp_slice,hdisp_slice/rev_a,$(HANDOFF_REV_A),))
$(eval $(call handoff_level,rev_b,hdisp_slice,hdisp_slice/rev_b,$(HANDOFF_REV_B),))
$(eval $(call handoff_level,top,hdisp_top,hdisp_top,$(HANDOFF_TOP),$(HANDOFF_SLICE_LIB)))

# ----------------------------------------------------------------------------
# Top with revision B slices
# ----------------------------------------------------------------------------
# The top's own stream holds revision A slices. Revision B changes nothing
# outside the slice, so the same DEF is streamed again with its layout.
HANDOFF_TOP_REV_B_GDS := $(HANDOFF_DIR)/hdisp_top/hdisp_top_rev_b.gds

HANDOFF_REV_B_VIAS    := $(HANDOFF_WORK)/hdisp_slice_rev_b.gds

$(HANDOFF_WORK)/stamps/rev_b_vias: FORCE $(HANDOFF_REV_B)/6_final.gds flow/gds_prefix.py
	$(call stamp,rev_b vias)

$(HANDOFF_REV_B_VIAS): $(HANDOFF_WORK)/stamps/rev_b_vias
	@mkdir -p $(@D)
	$(call handoff_stage,hdisp_slice_rev_b_vias,$(PYTHON_EXE) flow/gds_prefix.py $(HANDOFF_REV_B)/6_final.gds $@ hdisp_slice_)

$(HANDOFF_WORK)/stamps/top_rev_b_stream: FORCE $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/klayout.lyt \
                                         $(SLICE_GDS_FILES) $(HANDOFF_REV_B_VIAS)
	$(call stamp,top rev_b stream)

$(HANDOFF_TOP_REV_B_GDS): $(HANDOFF_WORK)/stamps/top_rev_b_stream
	@mkdir -p $(@D)
	$(call handoff_stage,hdisp_top_rev_b_stream,GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=hdisp_top -rd in_def=$(HANDOFF_TOP)/6_final.def \
	    -rd in_files="$(SLICE_GDS_FILES) $(HANDOFF_REV_B_VIAS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(HANDOFF_TOP)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Frozen pins
# ----------------------------------------------------------------------------
# The ECO moves no pin, so both revisions must give the same pin order
HANDOFF_PINS := $(HANDOFF_DIR)/hdisp_slice/rev_a/hdisp_slice.pins.csv $(HANDOFF_DIR)/hdisp_slice/rev_b/hdisp_slice.pins.csv

define compare_pins
diff $(1) $(2) > $(HANDOFF_WORK)/pins.diff || { head -n 6 $(HANDOFF_WORK)/pins.diff; echo "revision B moved pins"; false; }
endef

$(HANDOFF_WORK)/pins_frozen: $(HANDOFF_PINS)
	@mkdir -p $(@D)
	@$(call compare_pins,$(word 1,$^),$(word 2,$^))
	@echo "revision B pins equal revision A pins" | tee $@

# One pin of revision B moved by one track must fail the comparison
handoff-pins-check-bad: $(HANDOFF_PINS)
	@mkdir -p $(HANDOFF_WORK)
	@awk -F, -v OFS=, '$$4 == "north" && !moved { $$6 = sprintf("%.3f", $$6 + 0.144); moved = 1 } 1' \
	    $(word 2,$^) > $(HANDOFF_WORK)/pins_moved.csv
	@if $(call compare_pins,$(word 1,$^),$(HANDOFF_WORK)/pins_moved.csv); then \
	    echo "comparison passed a moved pin"; exit 1; fi
	@echo "comparison failed the moved pin, as it must"

# ----------------------------------------------------------------------------
# Manifest and targets
# ----------------------------------------------------------------------------
HANDOFF_SLICE_FILES := $(HANDOFF_rev_a_FILES) $(HANDOFF_rev_b_FILES)
HANDOFF_TOP_FILES   := $(HANDOFF_top_FILES) $(HANDOFF_TOP_REV_B_GDS)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_WORK)/pins_frozen flow/handoff_manifest.py
	$(PYTHON_EXE) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --out $@ \
	    --source rev_a=$(HANDOFF_REV_A)/6_final.odb --source rev_b=$(HANDOFF_REV_B)/6_final.odb \
	    --source top=$(HANDOFF_TOP)/6_final.odb --files $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST
	@sed '/^Checksums/,$$d' $<

handoff-rev-a: $(HANDOFF_rev_a_FILES)

handoff-rev-b: $(HANDOFF_rev_b_FILES)

handoff-slice: $(HANDOFF_SLICE_FILES) $(HANDOFF_WORK)/pins_frozen

handoff-top: $(HANDOFF_TOP_FILES)

# What the top's revision B sign-off reads from the hand-off
HANDOFF_TOP_REV_B_VIEWS := $(HANDOFF_TOP_REV_B_GDS) $(HANDOFF_DIR)/hdisp_slice/rev_b/hdisp_slice.lef \
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hdisp_slice/rev_b/hdisp_slice_$(corner).lib)

handoff-top-rev-b: $(HANDOFF_TOP_REV_B_VIEWS)

# The flow's own constraints source the sign-off helpers, so they must fail,
# and so must constraints that read the environment, name a lost port or
# define no clock
handoff-sdc-check-bad: $(HANDOFF_DIR)/hdisp_slice/rev_a/hdisp_slice.v
	@mkdir -p $(HANDOFF_WORK)/logs
	@for sdc in constraints/hdisp_slice.func.sdc tests/cases/handoff_environment.sdc \
	            tests/cases/handoff_lost_port.sdc tests/cases/handoff_no_clock.sdc; do \
	    name=check_bad_$$(basename $$sdc .sdc); \
	    SDC=$$sdc DESIGN=hdisp_slice NETLIST=$< CHECK_WORK=$(HANDOFF_WORK)/$$name \
	        sta -no_init -no_splash -exit flow/check_sdc.tcl > $(HANDOFF_WORK)/logs/$$name.log 2>&1; status=$$?; \
	    grep -E '^FAIL' $(HANDOFF_WORK)/logs/$$name.log; \
	    if [ $$status -eq 0 ]; then echo "check passed $$sdc"; exit 1; fi; \
	    echo "check failed $$sdc, as it must"; \
	done
