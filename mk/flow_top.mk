# ============================================================================
# flow_top.mk  Top-level flow from synthesis to GDS
# ============================================================================

TOP_BUILD     ?= $(BUILD)/hdisp_top
TOP_VIEWS     ?= $(TOP_BUILD)/views
TOP_THREADS   ?= 4
# Last pass of the first detailed route, counted from 0. That route only
# gives the ECO stage its extracted wires, since the ECO takes every wire
# off and routes the whole top again (route_eco.tcl); after pass 2 every net
# has its wires on its final layers (4,979 markers left in run clean_1, 61
# after pass 5), and passes 3 to 5 are left to the ECO's route. Empty routes
# until no marker is left or the router's own limit of 64 passes.
TOP_DR_PASSES ?= 2
# The ECO routes the whole top again and stops after its sixth pass (0 to
# 5), ahead of the guide tiles pass that stalled it in runs top_n and top_s
TOP_ECO_DR_PASSES ?= 5
# 0 takes the routed top through the ECO stage without edits
TOP_HOLD_ECO  ?= 1
SLICE_BUILD   ?= $(BUILD)/hdisp_slice

# The abstract comes from the routed slice where it exists, with its
# parasitics, and else from the placed slice
SLICE_ABSTRACT_DB   ?= $(firstword $(wildcard $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/4_place.odb) $(SLICE_BUILD)/2_floorplan.odb)
SLICE_ABSTRACT_SPEF ?= $(if $(filter %6_final.odb,$(SLICE_ABSTRACT_DB)),$(SLICE_BUILD)/6_final.spef)

TOP_RTL_FILES := rtl/hdisp_pkg.sv rtl/hdisp_parser_pkg.sv \
                 $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_COMMON    := flow/open.tcl flow/platform.tcl flow/hdisp_top/config.tcl

TOP_ENV = DESIGN=hdisp_top BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
          SDC_FILE=constraints/hdisp_top.func.sdc VIEWS_DIR=$(TOP_VIEWS) DR_PASSES=$(TOP_DR_PASSES) HOLD_ECO=$(TOP_HOLD_ECO) \
          ECO_DR_PASSES=$(TOP_ECO_DR_PASSES)

.PHONY: top-tree-route top-synth top-abstract top-scan top-floorplan top-pdn top-place top-picture \
        top-cts top-global-route top-route top-repair top-mend top-final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs changes (the stamp macro of
# flow.mk), so a fresh checkout over an old build folder redoes nothing.
define top_stage
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@echo "$(1)"
	@$(TOP_ENV) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
	    { tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "$(1) failed, see $(TOP_BUILD)/logs/$(1).log"; exit 1; }
endef

# Synthesis, with the slice as a black box
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/stamps/synth: FORCE $(TOP_RTL_FILES) flow/synth.tcl flow/platform.tcl flow/abc.script
	$(call stamp,top synth)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	$(call top_stage,1_synth,RTL_FILES="$(TOP_RTL_FILES)" SYNTH_BLACKBOXES=hdisp_slice CLOCK_PERIOD_PS=943 yosys -c flow/synth.tcl)

# Slice abstract and timing views, one session each
top-abstract: $(TOP_VIEWS)/hdisp_slice.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/hdisp_slice_$(corner).lib)

$(TOP_VIEWS)/stamps/abstract: FORCE $(SLICE_ABSTRACT_DB) $(SLICE_ABSTRACT_SPEF) flow/hdisp_top/abstract.tcl flow/view_limits.tcl \
                              constraints/hdisp_slice.func.sdc
	$(call stamp,abstract)

$(TOP_VIEWS)/hdisp_slice.lef: $(TOP_VIEWS)/stamps/abstract
	$(call top_stage,abstract_lef,SLICE_DB=$(SLICE_ABSTRACT_DB) CORNER=lef openroad -no_init -exit flow/hdisp_top/abstract.tcl)

$(TOP_VIEWS)/hdisp_slice_%.lib: $(TOP_VIEWS)/stamps/abstract
	$(call top_stage,abstract_$*,SLICE_DB=$(SLICE_ABSTRACT_DB) SLICE_SPEF=$(SLICE_ABSTRACT_SPEF) CORNER=$* \
	    SLICE_SDC=constraints/hdisp_slice.func.sdc openroad -no_init -exit flow/hdisp_top/abstract.tcl)

# Scan swap, floorplan, power grid and global placement
top-scan: $(TOP_BUILD)/1_scan.odb

$(TOP_BUILD)/stamps/scan: FORCE $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/hdisp_slice.lef $(TOP_COMMON) \
                          flow/scan_swap.tcl flow/hdisp_top/scan.tcl
	$(call stamp,top scan)

$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/stamps/scan
	$(call top_stage,1_scan,openroad -no_init -exit flow/hdisp_top/scan.tcl)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/stamps/floorplan: FORCE $(TOP_BUILD)/1_scan.odb $(TOP_COMMON) flow/floorplan.tcl \
                               $(addprefix flow/hdisp_top/,outline.tcl regions.tcl macros.tcl pins.tcl)
	$(call stamp,top floorplan)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_stage,2_floorplan,openroad -no_init -exit flow/floorplan.tcl)

top-pdn: $(TOP_BUILD)/3_pdn.odb

$(TOP_BUILD)/stamps/pdn: FORCE $(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) flow/pdn.tcl flow/hdisp_top/pdn.tcl
	$(call stamp,top pdn)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call top_stage,3_pdn,openroad -no_init -exit flow/pdn.tcl)

top-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/stamps/place: FORCE $(TOP_BUILD)/3_pdn.odb $(TOP_VIEWS)/hdisp_slice_ss.lib $(TOP_VIEWS)/hdisp_slice_ff.lib \
                           $(TOP_COMMON) flow/hdisp_top/place.tcl flow/hdisp_top/regions.tcl flow/hdisp_top/repeat.tcl \
                           flow/hdisp_top/scan_stitch.tcl flow/scan_stitch.tcl flow/scan.tcl \
                           constraints/hdisp_top.func.sdc
	$(call stamp,top place)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/stamps/place
	$(call top_stage,4_place,openroad -no_init -exit flow/hdisp_top/place.tcl)

# Picture of the placed top, with the slice abstract
top-picture: $(TOP_BUILD)/4_place.odb
	$(call top_stage,picture,ODB=$< PICTURE=$(TOP_BUILD)/reports/4_place.png BLOCK_LEFS=$(TOP_VIEWS)/hdisp_slice.lef openroad -exit -no_splash flow/picture.tcl)

# ----------------------------------------------------------------------------
# Clock trees, routing and final views
# ----------------------------------------------------------------------------
TOP_SLICE_VIEWS := $(TOP_VIEWS)/hdisp_slice_ss.lib $(TOP_VIEWS)/hdisp_slice_ff.lib

top-cts: $(TOP_BUILD)/5_cts.odb

$(TOP_BUILD)/stamps/cts: FORCE $(TOP_BUILD)/4_place.odb $(TOP_SLICE_VIEWS) $(TOP_COMMON) flow/hdisp_top/cts.tcl flow/hdisp_top/enable_tree.tcl flow/views.tcl \
                         constraints/hdisp_top.func.sdc
	$(call stamp,top cts)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call top_stage,5_cts,openroad -no_init -exit flow/hdisp_top/cts.tcl)

top-global-route: $(TOP_BUILD)/6_1_global.odb

$(TOP_BUILD)/stamps/global_route: FORCE $(TOP_BUILD)/5_cts.odb $(TOP_COMMON) flow/hdisp_top/route.tcl flow/hold.tcl flow/views.tcl \
                                  constraints/hdisp_top.func.sdc constraints/hdisp_top.shift.sdc
	$(call stamp,top global route)

# Hold cells of the functional mode, then of the shift mode
$(TOP_BUILD)/6_1_global.odb: $(TOP_BUILD)/stamps/global_route
	$(call top_stage,6_1_global,ROUTE_STEP=global openroad -no_init -exit flow/hdisp_top/route.tcl)
	$(call top_stage,6_1_shift,ROUTE_STEP=shift_hold SDC_FILE=constraints/hdisp_top.shift.sdc \
	    openroad -no_init -exit flow/hdisp_top/route.tcl)

top-route: $(TOP_BUILD)/6_route.odb

$(TOP_BUILD)/stamps/detail_route: FORCE $(TOP_BUILD)/6_1_global.odb $(TOP_COMMON) flow/hdisp_top/route.tcl flow/hdisp_top/tree_guides.tcl \
                                  flow/views.tcl
	$(call stamp,top detail route)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/stamps/detail_route
	$(call top_stage,6_route,ROUTE_STEP=detail openroad -no_init -exit flow/hdisp_top/route.tcl)

# Hold of both modes and slew are repaired by an ECO on the routed database,
# which routes only the nets that it changed
top-repair: $(TOP_BUILD)/6_2_repair.odb

$(TOP_BUILD)/stamps/repair: FORCE $(TOP_BUILD)/6_route.odb $(TOP_COMMON) flow/hdisp_top/route_eco.tcl \
                            flow/hdisp_top/tree_guides.tcl flow/hold.tcl flow/extract.tcl flow/views.tcl constraints/hdisp_top.func.sdc \
                            constraints/hdisp_top.shift.sdc
	$(call stamp,top repair)

$(TOP_BUILD)/6_2_repair.odb: $(TOP_BUILD)/stamps/repair
	$(call top_stage,6_2_extract,ECO_STEP=extract openroad -no_init -exit flow/hdisp_top/route_eco.tcl)
	$(call top_stage,6_2_shift_list,ECO_STEP=shift_list SDC_FILE=constraints/hdisp_top.shift.sdc \
	    openroad -no_init -exit flow/hdisp_top/route_eco.tcl)
	$(call top_stage,6_2_repair,ECO_STEP=repair openroad -no_init -exit flow/hdisp_top/route_eco.tcl)
	$(call top_stage,6_2_reroute_1,ECO_STEP=reroute ECO_ATTEMPT=1 openroad -no_init -exit flow/hdisp_top/route_eco.tcl)
	$(call top_stage,6_2_reroute_2,ECO_STEP=reroute ECO_ATTEMPT=2 openroad -no_init -exit flow/hdisp_top/route_eco.tcl)
	$(call top_stage,6_2_reroute_3,ECO_STEP=reroute ECO_ATTEMPT=3 openroad -no_init -exit flow/hdisp_top/route_eco.tcl)
	$(call top_stage,6_2_check,ECO_STEP=check openroad -no_init -exit flow/hdisp_top/route_eco.tcl)

# The ECO's edited database (written ahead of its route) routed again by
# the ring tree stage, whose guides keep the slices' ring_clk H-tree on M6
# and M7, as a 6_2_repair.odb of its own; run top_t was made so from top_s's
# edits. The ECO stage above lays the same guides itself.
top-tree-route: $(TOP_BUILD)/6_2_eco_edit.odb flow/hdisp_top/tree_route.tcl flow/hdisp_top/tree_guides.tcl
	$(call top_stage,6_2_trees,TREE_IN=$(TOP_BUILD)/6_2_eco_edit.odb TREE_OUT=6_2_repair TREE_DR_PASSES=$(TOP_ECO_DR_PASSES) \
	    openroad -no_init -exit flow/hdisp_top/tree_route.tcl)

# Input hold against the flat reference and the ECO route's markers, mended
# on the routed ECO result by an incremental route (mend.tcl)
top-mend: $(TOP_BUILD)/6_2_mend.odb

$(TOP_BUILD)/stamps/mend: FORCE $(TOP_BUILD)/6_2_repair.odb $(TOP_SLICE_VIEWS) $(TOP_COMMON) flow/hdisp_top/mend.tcl flow/hold.tcl \
                          flow/extract.tcl flow/views.tcl constraints/hdisp_top.func.sdc constraints/hdisp_top.shift.sdc
	$(call stamp,top mend)

$(TOP_BUILD)/6_2_mend.odb: $(TOP_BUILD)/stamps/mend
	$(call top_stage,6_2_mend_extract,MEND_STEP=extract openroad -no_init -exit flow/hdisp_top/mend.tcl)
	$(call top_stage,6_2_mend_shift,MEND_STEP=shift_list SDC_FILE=constraints/hdisp_top.shift.sdc \
	    openroad -no_init -exit flow/hdisp_top/mend.tcl)
	$(call top_stage,6_2_mend,MEND_STEP=edit openroad -no_init -exit flow/hdisp_top/mend.tcl)
	$(call top_stage,6_2_mend_reroute_1,MEND_STEP=reroute MEND_ATTEMPT=1 openroad -no_init -exit flow/hdisp_top/mend.tcl)
	$(call top_stage,6_2_mend_reroute_2,MEND_STEP=reroute MEND_ATTEMPT=2 openroad -no_init -exit flow/hdisp_top/mend.tcl)
	$(call top_stage,6_2_mend_reroute_3,MEND_STEP=reroute MEND_ATTEMPT=3 openroad -no_init -exit flow/hdisp_top/mend.tcl)
	$(call top_stage,6_2_mend_check,MEND_STEP=check openroad -no_init -exit flow/hdisp_top/mend.tcl)

# The marker round (MEND_STEP=markers) is not part of the stage: in run
# top_w it freed the 29 nets at the 39 markers that the stage's route left
# and read 328, 90 and 87 markers after its passes 0 to 2, and its pass 3
# was the router's guide tiles pass, which ran on one thread for over two
# minutes and was stopped

# Thresholds of the slices' clk H-tree set on the routed wires, one corner a
# session, and of the clock drivers over the slew limit at TT
# (clock_swap.tcl); the flavours share one layout, so no wire changes
$(TOP_BUILD)/stamps/swap: FORCE $(TOP_BUILD)/6_2_mend.odb $(TOP_SLICE_VIEWS) $(TOP_VIEWS)/hdisp_slice_tt.lib $(TOP_COMMON) flow/hdisp_top/clock_swap.tcl \
                          flow/extract.tcl flow/views.tcl constraints/hdisp_top.func.sdc
	$(call stamp,top swap)

$(TOP_BUILD)/6_3_swap.odb: $(TOP_BUILD)/stamps/swap
	$(call top_stage,6_3_extract,SWAP_STEP=extract openroad -no_init -exit flow/hdisp_top/clock_swap.tcl)
	$(call top_stage,6_3_measure_ss,SWAP_STEP=measure CORNER=ss openroad -no_init -exit flow/hdisp_top/clock_swap.tcl)
	$(call top_stage,6_3_measure_ff,SWAP_STEP=measure CORNER=ff openroad -no_init -exit flow/hdisp_top/clock_swap.tcl)
	$(call top_stage,6_3_slew,SWAP_STEP=slew openroad -no_init -exit flow/hdisp_top/clock_swap.tcl)
	$(call top_stage,6_3_swap,SWAP_STEP=apply openroad -no_init -exit flow/hdisp_top/clock_swap.tcl)

$(TOP_BUILD)/stamps/finish: FORCE $(TOP_BUILD)/6_3_swap.odb $(TOP_COMMON) flow/finish.tcl flow/extract.tcl \
                            flow/views.tcl $(TOP_VIEWS)/hdisp_slice.lef
	$(call stamp,top finish)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/finish
	$(call top_stage,7_finish,openroad -no_init -exit flow/finish.tcl)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/klayout.lyt: $(TOP_BUILD)/6_final.odb

# The slice's own stream supplies its layout, with its via cells renamed so
# that they stay apart from the top's (gds_prefix.py), and the kit's streams
# the top's cells
TOP_SLICE_GDS := $(TOP_BUILD)/hdisp_slice.gds
TOP_GDS_FILES := $(SLICE_GDS_FILES) $(TOP_SLICE_GDS)

$(TOP_SLICE_GDS): $(SLICE_BUILD)/6_final.gds flow/gds_prefix.py
	$(call top_stage,7_slice_vias,$(PYTHON_EXE) flow/gds_prefix.py $< $@ hdisp_slice_)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_GDS_FILES)
	$(call top_stage,7_stream,GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=hdisp_top -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)

top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v
