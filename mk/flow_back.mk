# ============================================================================
# flow_back.mk  Slice clock tree, routing and final views
# ============================================================================

KLAYOUT    ?= klayout
PYTHON_EXE ?= python3

SLICE_GDS_FILES := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout for the register file, so its cell stays empty
SLICE_GDS_EMPTY := fakeregfile_64x64

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(SLICE_DIR)/stamps/cts: FORCE $(SLICE_DIR)/4_place.odb flow/cts.tcl $(SLICE_LEVEL) $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,cts)

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/stamps/cts
	$(call run_stage,5_cts,$(OPENROAD) -exit -no_splash flow/cts.tcl)

$(SLICE_DIR)/stamps/global_route: FORCE $(SLICE_DIR)/5_cts.odb flow/route.tcl $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,global route)

$(SLICE_DIR)/6_1_global.odb: $(SLICE_DIR)/stamps/global_route
	$(call run_stage,6_1_global,ROUTE_STEP=global $(OPENROAD) -exit -no_splash flow/route.tcl)

$(SLICE_DIR)/stamps/detail_route: FORCE $(SLICE_DIR)/6_1_global.odb flow/route.tcl $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,detail route)

$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/stamps/detail_route
	$(call run_stage,6_route,ROUTE_STEP=detail $(OPENROAD) -exit -no_splash flow/route.tcl)

$(SLICE_DIR)/stamps/repair: FORCE $(SLICE_DIR)/6_route.odb flow/route_repair.tcl flow/extract.tcl flow/hold.tcl $(FLOW_COMMON) \
                            $(SLICE_SDC) constraints/hdisp_slice.shift.sdc
	$(call stamp,repair)

# The shift mode's crossings into the ring registers are read in a session
# of their own, and repaired with the functional mode's repairs
$(SLICE_DIR)/6_2_repair.odb: $(SLICE_DIR)/stamps/repair
	$(call run_stage,6_2_shift_list,SDC_FILE=constraints/hdisp_slice.shift.sdc REPAIR_STEP=shift_list \
	    $(OPENROAD) -exit -no_splash flow/route_repair.tcl)
	$(call run_stage,6_2_repair,$(OPENROAD) -exit -no_splash flow/route_repair.tcl)

$(SLICE_DIR)/stamps/swap: FORCE $(SLICE_DIR)/6_2_repair.odb flow/route_swap.tcl flow/extract.tcl $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,swap)

$(SLICE_DIR)/6_3_swap.odb: $(SLICE_DIR)/stamps/swap
	$(call run_stage,6_3_swap,$(OPENROAD) -exit -no_splash flow/route_swap.tcl)

$(SLICE_DIR)/stamps/finish: FORCE $(SLICE_DIR)/6_3_swap.odb flow/finish.tcl flow/extract.tcl $(FLOW_COMMON) $(SLICE_SDC)
	$(call stamp,finish)

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/stamps/finish
	$(call run_stage,7_finish,$(OPENROAD) -exit -no_splash flow/finish.tcl)

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef $(SLICE_DIR)/klayout.lyt: $(SLICE_DIR)/6_final.odb

# Cells are placed as instances of the kit's layouts, and the stream fails on
# any other cell without one.
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def $(SLICE_DIR)/klayout.lyt $(SLICE_GDS_FILES)
	$(call run_stage,7_stream,GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=hdisp_slice -rd in_def=$(SLICE_DIR)/6_final.def \
	    -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: slice-cts slice-global-route slice-route slice-repair slice-final

slice-cts:          $(SLICE_DIR)/5_cts.odb
slice-global-route: $(SLICE_DIR)/6_1_global.odb
slice-route:        $(SLICE_DIR)/6_route.odb
slice-repair:       $(SLICE_DIR)/6_2_repair.odb
slice-final:        $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.v
