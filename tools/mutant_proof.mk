# Control survivor 109 of release 1.1, on the bridge alone and with its neighbours

# The Makefile must include this file after eco/eco1.mk, since the rules below name ECO1 and ECO1_DESIGN.

MUTANT109 := $(BUILD)/proof109
MUTANT109_GOLDEN_RTL = $(addprefix $(ECO1)/rtl/,apb_bridge.sv synchronizer.sv release_synchronizer.sv)
MUTANT109_MUTANT_RTL = $(MUTANT109)/mutant/apb_bridge.sv $(addprefix $(ECO1)/rtl/,synchronizer.sv release_synchronizer.sv)
MUTANT109_THREADS := 4
MUTANT109_BUDGET_S := 1200
MUTANT109_CLOCKS := pclk clk_q
MUTANT109_RESETS := rst_n rst_p_n rst_q_n
MUTANT109_RESET_TICKS := 64

# Both copies are lowered to cells, since eqcheck refuses a candidate with instance parameters. The period
# is that of clk_q; registers stay one for one and in their stored polarity.
# $(1) folder, $(2) RTL files, $(3) top module
define MUTANT109_SYNTHESIZE
cd $(1) && gatesyn --top $(3) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --period 3556 --registers keep \
	--same-polarity --threads $(MUTANT109_THREADS) --stat cells.txt -o $(3).v $(abspath $(2)) > synth.log 2>&1
endef

# The mutation, on the one statement under 'if (staging_only)'. The copy is refused unless sed added
# exactly one line, so a changed bridge stops the run here.
$(MUTANT109)/mutant/apb_bridge.sv: $(ECO1_DESIGN) tools/mutant_proof.mk
	@mkdir -p $(dir $@)
	sed -e "/^ *if (staging_only) begin$$/{n;s/^\( *\)access_data <= {32'd0, mem_write_data};$$/&\n\1access_target[1] <= 1'b0;/;}" \
		$(ECO1)/rtl/apb_bridge.sv > $@.new
	@test "$$(diff $(ECO1)/rtl/apb_bridge.sv $@.new | grep -c '^[<>]')" = 1 || \
		{ echo "mutant 109: the staging statement was not found in $(ECO1)/rtl/apb_bridge.sv"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(MUTANT109)/golden/apb_bridge.v: $(ECO1_DESIGN) tools/mutant_proof.mk tools/tools.mk
	@mkdir -p $(dir $@)
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_GOLDEN_RTL),apb_bridge)

$(MUTANT109)/mutant/apb_bridge.v: $(MUTANT109)/mutant/apb_bridge.sv tools/tools.mk
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_MUTANT_RTL),apb_bridge)

# Only exit 0 is a proof, so a difference (1) or no answer (2) fails the target too. The verdict and
# the exit code stay in the run's folder.
# $(1) folder, $(2) target
define MUTANT109_RUN
( $(call EQUIVALENCE,$$(realpath $(1)),job.yaml) > /dev/null 2>&1 ); status=$$?; \
	echo $$status > $(1)/exit_code; \
	grep -E 'Found difference|diagnosis|Verdict' $(1)/eqcheck.log || true; \
	if [ $$status -ne 0 ]; then echo "$(2): exit $$status, not proved"; exit 1; fi
endef

# Sequential mode with free registers, from all three resets held low
.PHONY: mutant-109-proof

mutant-109-proof: $(MUTANT109)/golden/apb_bridge.v $(MUTANT109)/mutant/apb_bridge.v tools/sequential_job.py
	python3 tools/sequential_job.py --folder $(MUTANT109)/proof --top apb_bridge --golden $(word 1,$^) \
		--candidate $(word 2,$^) --liberty $(EQUIVALENCE_LIBRARIES) --clock $(MUTANT109_CLOCKS) \
		--reset $(MUTANT109_RESETS) --reset-ticks $(MUTANT109_RESET_TICKS) --threads $(MUTANT109_THREADS) \
		--budget $(MUTANT109_BUDGET_S)
	@$(call MUTANT109_RUN,$(MUTANT109)/proof,mutant-109-proof)

# The same comparison with u_reset_q added, wired as in awg_channel, so that rst_q_n follows rst_n. eqcheck
# takes no relation between inputs, only constants, so the APB timing of mem_start cannot be assumed here.
# The second wrapper adds the completer instead, whose own logic holds mem_start to that timing.
MUTANT109_RESET_FILES = tools/apb_bridge_with_reset.sv $(ECO1)/rtl/reset_synchronizer.sv
MUTANT109_COMPLETER_FILES = tools/apb_bridge_with_completer.sv $(ECO1)/rtl/reset_synchronizer.sv \
	$(ECO1)/rtl/control_registers.sv
MUTANT109_WRAPPER_RESETS := rst_n rst_p_n
MUTANT109_WRAPPER_CONSTANTS := test_mode=0

$(MUTANT109)/golden_reset/apb_bridge_with_reset.v: $(ECO1_DESIGN) tools/apb_bridge_with_reset.sv \
		tools/mutant_proof.mk tools/tools.mk
	@mkdir -p $(dir $@)
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_RESET_FILES) $(MUTANT109_GOLDEN_RTL),apb_bridge_with_reset)

$(MUTANT109)/mutant_reset/apb_bridge_with_reset.v: $(MUTANT109)/mutant/apb_bridge.sv tools/apb_bridge_with_reset.sv \
		tools/tools.mk
	@mkdir -p $(dir $@)
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_RESET_FILES) $(MUTANT109_MUTANT_RTL),apb_bridge_with_reset)

$(MUTANT109)/golden_completer/apb_bridge_with_completer.v: $(ECO1_DESIGN) tools/apb_bridge_with_completer.sv \
		tools/mutant_proof.mk tools/tools.mk
	@mkdir -p $(dir $@)
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_COMPLETER_FILES) $(MUTANT109_GOLDEN_RTL),apb_bridge_with_completer)

$(MUTANT109)/mutant_completer/apb_bridge_with_completer.v: $(MUTANT109)/mutant/apb_bridge.sv \
		tools/apb_bridge_with_completer.sv tools/tools.mk
	@mkdir -p $(dir $@)
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_COMPLETER_FILES) $(MUTANT109_MUTANT_RTL),apb_bridge_with_completer)

# $(1) variant (reset or completer)
define MUTANT109_WRAPPER_JOB
python3 tools/sequential_job.py --folder $(MUTANT109)/proof_$(1) --top apb_bridge_with_$(1) \
	--golden $(MUTANT109)/golden_$(1)/apb_bridge_with_$(1).v --candidate $(MUTANT109)/mutant_$(1)/apb_bridge_with_$(1).v \
	--liberty $(EQUIVALENCE_LIBRARIES) --clock $(MUTANT109_CLOCKS) --reset $(MUTANT109_WRAPPER_RESETS) \
	--reset-ticks $(MUTANT109_RESET_TICKS) --constant $(MUTANT109_WRAPPER_CONSTANTS) --threads $(MUTANT109_THREADS) \
	--budget $(MUTANT109_BUDGET_S)
endef

.PHONY: mutant-109-proof-reset mutant-109-proof-completer

mutant-109-proof-reset: $(MUTANT109)/golden_reset/apb_bridge_with_reset.v \
		$(MUTANT109)/mutant_reset/apb_bridge_with_reset.v tools/sequential_job.py
	$(call MUTANT109_WRAPPER_JOB,reset)
	@$(call MUTANT109_RUN,$(MUTANT109)/proof_reset,mutant-109-proof-reset)

mutant-109-proof-completer: $(MUTANT109)/golden_completer/apb_bridge_with_completer.v \
		$(MUTANT109)/mutant_completer/apb_bridge_with_completer.v tools/sequential_job.py
	$(call MUTANT109_WRAPPER_JOB,completer)
	@$(call MUTANT109_RUN,$(MUTANT109)/proof_completer,mutant-109-proof-completer)
