# ============================================================================
# model.mk  Murphi model checks of the slot and credit protocol
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs that must pass
# ----------------------------------------------------------------------------

# Each run is a model file and a list of constant overrides (NAME=VALUE).
msg_rev_b_model   := model/hdisp_msg.m
msg_rev_b_set     :=
msg_rev_a_model   := model/hdisp_msg.m
msg_rev_a_set     := RESERVE=0
cycle_rev_b_model := model/hdisp_cycle.m
cycle_rev_b_set   :=
cycle_rev_a_model := model/hdisp_cycle.m
cycle_rev_a_set   := RESERVE_EN=false

# Three rows a bank, the size at which a write-back can meet two spine
# vectors on its bank. The full space runs past the time-out, so this run
# checks the safety properties over the first 20 cycles after reset only.
cycle_rows3_model := model/hdisp_cycle.m
cycle_rows3_set   := BANK_SLOTS=3 SLOTS=6
cycle_rows3_edit  := /^liveness/,/;$$/d
cycle_rows3_flags := --bound 20

MODEL_RUNS := msg_rev_b msg_rev_a cycle_rev_b cycle_rev_a cycle_rows3

# ----------------------------------------------------------------------------
# Faulty variants that must fail with the named message
# ----------------------------------------------------------------------------

# Reserve flops sampling the present U instead of its next value
late_flop_model  := model/hdisp_cycle.m
late_flop_set    := SAMPLE_NEXT=false
late_flop_expect := new credit took the reserve
late_flop_edit   :=

# Macro write dropped, so a read returns the row's old contents
lost_write_model  := model/hdisp_cycle.m
lost_write_set    :=
lost_write_expect := read of undefined value in mem
lost_write_edit   := /mem\[old_wr\[b\]\.slot\] := old_wr\[b\]\.data;/d

# Spine vectors in back-to-back cycles
spine_every_cycle_model  := model/hdisp_cycle.m
spine_every_cycle_set    := BANK_SLOTS=3 SLOTS=6
spine_every_cycle_expect := waited more than one cycle
spine_every_cycle_edit   := s/(sp = SP_NONE | (!in_valid/(sp = SP_NONE | (true/

# Two recirculated credits parked on banks of two rows: new traffic stops
small_bank_model  := model/hdisp_msg.m
small_bank_set    := BANK_SLOTS=2 SLOTS=4 CREDIT_MAX=2
small_bank_expect := deadlock
small_bank_edit   :=

MODEL_FAULTS := late_flop lost_write spine_every_cycle small_bank

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

model_sed = $(foreach s,$($(1)_set),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *: \).*;/\1$(word 2,$(subst =, ,$(s)));/') \
            $(if $($(1)_edit),-e '$($(1)_edit)')

.PHONY: model model-tool
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.bin
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS) $(MODEL_FAULTS)))

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }

$(MODEL_DIR)/%.m: model-tool
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(call model_sed,$*) $($*_model) > $@
	@for s in $($*_set); do grep -q "^  $${s%%=*} *: $${s#*=};" $@ || { echo "model: override $$s not applied"; exit 1; }; done
	@if [ -n "$($*_edit)" ] && cmp -s $($*_model) $@; then echo "model: edit for $* not applied"; exit 1; fi

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $($*_flags) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_DIR)/$*.c -lpthread

$(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_RUNS))): $(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	secs=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 124 ]; then echo "model $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_DIR)/$*.log; echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: pass, $$(grep -o '[0-9]* states' $(MODEL_DIR)/$*.log | tail -1), $$secs s" | tee $@

$(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODEL_FAULTS))): $(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "model $*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ] || ! grep -A2 "error trace for" $(MODEL_DIR)/$*.log | grep -q "$($*_expect)"; then \
	  echo "model $*: the faulty variant did not fail with '$($*_expect)'"; exit 1; fi; \
	echo "model $*: fails as expected ($($*_expect)), $$(grep -o '[0-9]* states' $(MODEL_DIR)/$*.log | tail -1)" | tee $@
