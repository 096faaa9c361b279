# ============================================================================
# sim.mk  Testbench runs on Verilator and the four-state check on Icarus
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SIM_DIR     := build/sim
SIM_RTL     := rtl/hdisp_pkg.sv \
               $(filter-out rtl/hdisp_pkg.sv,$(wildcard rtl/*_pkg.sv)) \
               $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SIM_MODELS  := sim/fakeregfile_64x64.sv tb/asap7_cells.sv
SIM_BENCH   := tb/hdisp_model_pkg.sv tb/hdisp_tb.sv
SIM_XBENCH  := tb/hdisp_xcheck_tb.sv
SIM_THREADS := 4

# Runs, as the signoff design file lists them
SIM_TESTS   := workload mixed latency bank_collision ring core_reset \
               ring_reset reset_ring_access protocol reserve recirc_rate \
               recirc_stall recirc_reset recirc_release run_drain hop_meet
SIM_SEEDS   := 2

# The bench allows twelve runs, so the seeded mixed run takes these first
SIM_SEED_LIST := recirc_rate,recirc_stall,recirc_reset,recirc_release,run_drain,hop_meet,mixed
SIM_FILL_SEED := 3

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   --x-initial unique --x-assign unique \
                   --build-jobs $(SIM_THREADS) -CFLAGS -O1

# A run passes when its last line of its own is BENCH PASS and nothing failed
SIM_VERDICT = grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
              ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1)

# Wall time of a run, from Verilator's closing report
SIM_WALLTIME = grep -o 'walltime [0-9.]* s' $(1) | sed 's/^/  /' || true

.PHONY: sim sim-x sim-build

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

sim-build: $(SIM_DIR)/obj/bench

$(SIM_DIR)/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --top-module hdisp_tb --Mdir $(SIM_DIR)/obj -o bench \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(SIM_DIR)/build.log; exit 1; }

sim: $(addprefix sim-,$(SIM_TESTS)) $(addprefix sim-mixed-seed,$(SIM_SEEDS)) sim-fill

sim-mixed-seed%: $(SIM_DIR)/obj/bench
	$< +test=$(SIM_SEED_LIST) +seed=$* > $(SIM_DIR)/mixed-seed$*.log 2>&1; true
	@$(call SIM_WALLTIME,$(SIM_DIR)/mixed-seed$*.log)
	@$(call SIM_VERDICT,$(SIM_DIR)/mixed-seed$*.log) && echo "mixed seed $*: BENCH PASS" || \
	  { grep -m 10 -e ERROR -e 'BENCH FAIL' $(SIM_DIR)/mixed-seed$*.log; echo "mixed seed $*: failed"; exit 1; }

sim-fill: $(SIM_DIR)/obj/bench
	$< +test=fill +seed=$(SIM_FILL_SEED) > $(SIM_DIR)/fill.log 2>&1; true
	@$(call SIM_WALLTIME,$(SIM_DIR)/fill.log)
	@$(call SIM_VERDICT,$(SIM_DIR)/fill.log) && echo "fill: BENCH PASS" || \
	  { grep -m 10 -e ERROR -e 'BENCH FAIL' $(SIM_DIR)/fill.log; echo "fill: failed"; exit 1; }

$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_DIR)/obj/bench
	$< +test=$* > $(SIM_DIR)/$*.log 2>&1; true
	@grep '^FIGURE' $(SIM_DIR)/$*.log || true
	@$(call SIM_WALLTIME,$(SIM_DIR)/$*.log)
	@$(call SIM_VERDICT,$(SIM_DIR)/$*.log) && echo "$*: BENCH PASS" || \
	  { grep -m 10 -e ERROR -e 'BENCH FAIL' $(SIM_DIR)/$*.log; echo "$*: failed"; exit 1; }

# ----------------------------------------------------------------------------
# Icarus: no control output unknown after reset
# ----------------------------------------------------------------------------

sim-x: $(SIM_RTL) $(SIM_MODELS) $(SIM_XBENCH)
	@mkdir -p $(SIM_DIR)/x
	iverilog -g2012 -o $(SIM_DIR)/x/xcheck -s hdisp_xcheck_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_XBENCH) \
	  > $(SIM_DIR)/x/build.log 2>&1 || { tail -n 20 $(SIM_DIR)/x/build.log; exit 1; }
	vvp -n $(SIM_DIR)/x/xcheck > $(SIM_DIR)/x/run.log 2>&1; true
	@grep -qx 'XCHECK PASS' $(SIM_DIR)/x/run.log && echo "sim-x: XCHECK PASS" || \
	  { grep -m 10 -e ERROR -e FAIL $(SIM_DIR)/x/run.log; echo "sim-x: failed"; exit 1; }

# ----------------------------------------------------------------------------
# Slice mutants that no legal input shows, proved equal with SymbiYosys
# ----------------------------------------------------------------------------

MUTANT_DIR   := build/mutant_proofs
MUTANT_TASKS := skid skid_input node node_input credit_bank0 credit_bank1 credit_bit0

# Revision B credit mutants, as bank, bit pairs of unpromised[b] - 1 held at 0
MUTANT_CREDIT := 0,6 1,6 0,0

.PHONY: mutant-proofs

# Each mutant is cut from the RTL here, and the edit must land exactly once
mutant-proofs: rtl/hdisp_skid.sv rtl/hdisp_ring_node.sv rtl/hdisp_sync.sv tests/cases/equivalent_mutants.sby \
               tests/cases/mutant_skid_reset.sv tests/cases/mutant_node_armed.sv \
               tests/cases/mutant_credit_granted.sv rev-b-rtl
	@mkdir -p $(MUTANT_DIR)
	sed -e 's/^module hdisp_skid /module hdisp_skid_mutant /' \
	    -e "s/skid_valid <= 1'b0;/skid_valid <= skid_valid_next;/" rtl/hdisp_skid.sv > $(MUTANT_DIR)/hdisp_skid_mutant.sv
	sed -e 's/^module hdisp_ring_node /module hdisp_ring_node_mutant /' \
	    -e "s/armed     <= ~in_valid;/armed     <= 1'b0;/" rtl/hdisp_ring_node.sv > $(MUTANT_DIR)/hdisp_ring_node_mutant.sv
	@test $$(diff rtl/hdisp_skid.sv $(MUTANT_DIR)/hdisp_skid_mutant.sv | grep -c '^>') -eq 2 || \
	  { echo "mutant-proofs: skid mutant not cut from the RTL"; exit 1; }
	@test $$(diff rtl/hdisp_ring_node.sv $(MUTANT_DIR)/hdisp_ring_node_mutant.sv | grep -c '^>') -eq 2 || \
	  { echo "mutant-proofs: ring node mutant not cut from the RTL"; exit 1; }
	@for pair in $(MUTANT_CREDIT); do \
	  bank=$${pair%,*}; bit=$${pair#*,}; \
	  mutant=$(MUTANT_DIR)/hdisp_slice_credit_bank$${bank}_bit$${bit}.sv; \
	  sed -e 's/^module hdisp_slice_credit$$/module hdisp_slice_credit_mutant/' \
	      -e "s/assign above_granted\[b\] = COUNT_BITS'(unpromised\[b\] - COUNT_BITS'(1))/assign above_granted[b] = (COUNT_BITS'(unpromised[b] - COUNT_BITS'(1)) \& ~(COUNT_BITS'(b == $$bank) << $$bit))/" \
	      $(REV_B_DIR)/rtl/hdisp_slice_credit.sv > $$mutant; \
	  test $$(diff $(REV_B_DIR)/rtl/hdisp_slice_credit.sv $$mutant | grep -c '^>') -eq 2 || \
	    { echo "mutant-proofs: credit mutant $$pair not cut from revision B"; exit 1; }; \
	done
	@for task in $(MUTANT_TASKS); do \
	  rm -rf $(MUTANT_DIR)/$$task; \
	  timeout 600 sby -f -d $(MUTANT_DIR)/$$task tests/cases/equivalent_mutants.sby $$task > $(MUTANT_DIR)/$$task.log 2>&1; \
	  grep -q 'DONE (PASS, rc=0)\|DONE (FAIL, rc=0)' $(MUTANT_DIR)/$$task.log && \
	    echo "$$task: $$(grep -o 'DONE ([A-Z]*' $(MUTANT_DIR)/$$task.log | cut -c7-) as expected" || \
	    { tail -n 5 $(MUTANT_DIR)/$$task.log; echo "$$task: failed"; exit 1; }; \
	done
