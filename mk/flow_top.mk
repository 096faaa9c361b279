# ============================================================================
# flow_top.mk  Top-level flow through global placement
# ============================================================================

TOP_BUILD     ?= $(BUILD)/hdisp_top
TOP_VIEWS     ?= $(TOP_BUILD)/views
TOP_THREADS   ?= 4
SLICE_BUILD   ?= $(BUILD)/hdisp_slice

# The abstract comes from the slice's placed database once it exists
SLICE_ABSTRACT_DB ?= $(firstword $(wildcard $(SLICE_BUILD)/4_place.odb) $(SLICE_BUILD)/2_floorplan.odb)

TOP_RTL_FILES := rtl/hdisp_pkg.sv rtl/hdisp_parser_pkg.sv \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_COMMON    := flow/open.tcl flow/platform.tcl flow/hdisp_top/config.tcl

TOP_ENV = DESIGN=hdisp_top BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
          SDC_FILE=constraints/hdisp_top.func.sdc VIEWS_DIR=$(TOP_VIEWS)

.PHONY: top-synth top-abstract top-floorplan top-pdn top-place

# ----------------------------------------------------------------------------
# Synthesis, with the slice as a black box
# ----------------------------------------------------------------------------
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL_FILES) flow/synth.tcl flow/platform.tcl flow/abc.script
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_RTL_FILES)" SYNTH_BLACKBOXES=hdisp_slice CLOCK_PERIOD_PS=943 \
	    yosys -c flow/synth.tcl > $(TOP_BUILD)/1_synth.log 2>&1

# ----------------------------------------------------------------------------
# Slice abstract and timing views, one session each
# ----------------------------------------------------------------------------
top-abstract: $(TOP_VIEWS)/hdisp_slice.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/hdisp_slice_$(corner).lib)

$(TOP_VIEWS)/hdisp_slice.lef: $(SLICE_ABSTRACT_DB) flow/hdisp_top/abstract.tcl
	mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) SLICE_DB=$(SLICE_ABSTRACT_DB) CORNER=lef \
	    openroad -no_init -exit flow/hdisp_top/abstract.tcl > $(TOP_VIEWS)/abstract_lef.log 2>&1

$(TOP_VIEWS)/hdisp_slice_%.lib: $(SLICE_ABSTRACT_DB) flow/hdisp_top/abstract.tcl constraints/hdisp_slice.func.sdc
	mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) SLICE_DB=$(SLICE_ABSTRACT_DB) CORNER=$* SLICE_SDC=constraints/hdisp_slice.func.sdc \
	    openroad -no_init -exit flow/hdisp_top/abstract.tcl > $(TOP_VIEWS)/abstract_$*.log 2>&1

# ----------------------------------------------------------------------------
# Scan swap, floorplan, power grid and global placement
# ----------------------------------------------------------------------------
$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/hdisp_slice.lef $(TOP_COMMON) \
                         flow/scan_swap.tcl flow/hdisp_top/scan.tcl
	$(TOP_ENV) openroad -no_init -exit flow/hdisp_top/scan.tcl > $(TOP_BUILD)/1_scan.log 2>&1

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_scan.odb $(TOP_COMMON) flow/floorplan.tcl \
                              $(addprefix flow/hdisp_top/,outline.tcl regions.tcl macros.tcl pins.tcl)
	$(TOP_ENV) openroad -no_init -exit flow/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1

top-pdn: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) flow/pdn.tcl flow/hdisp_top/pdn.tcl
	$(TOP_ENV) openroad -no_init -exit flow/pdn.tcl > $(TOP_BUILD)/3_pdn.log 2>&1

top-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_VIEWS)/hdisp_slice_ss.lib $(TOP_VIEWS)/hdisp_slice_ff.lib \
                          $(TOP_COMMON) flow/hdisp_top/place.tcl flow/hdisp_top/regions.tcl \
                          constraints/hdisp_top.func.sdc
	$(TOP_ENV) openroad -no_init -exit flow/hdisp_top/place.tcl > $(TOP_BUILD)/4_place.log 2>&1
