# Control survivor 109 of release 1.1, proved on the bridge alone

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
# $(1) folder, $(2) RTL files
define MUTANT109_SYNTHESIZE
cd $(1) && gatesyn --top apb_bridge $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --period 3556 --registers keep \
	--same-polarity --threads $(MUTANT109_THREADS) --stat cells.txt -o apb_bridge.v $(abspath $(2)) > synth.log 2>&1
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
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_GOLDEN_RTL))

$(MUTANT109)/mutant/apb_bridge.v: $(MUTANT109)/mutant/apb_bridge.sv tools/tools.mk
	$(call MUTANT109_SYNTHESIZE,$(dir $@),$(MUTANT109_MUTANT_RTL))

# Sequential mode with free registers, from all three resets held low. Only exit 0 is a proof, so the
# target fails on a difference (1) or no answer (2) too, and leaves the verdict in proof/.
.PHONY: mutant-109-proof

mutant-109-proof: $(MUTANT109)/golden/apb_bridge.v $(MUTANT109)/mutant/apb_bridge.v tools/sequential_job.py
	python3 tools/sequential_job.py --folder $(MUTANT109)/proof --top apb_bridge --golden $(word 1,$^) \
		--candidate $(word 2,$^) --liberty $(EQUIVALENCE_LIBRARIES) --clock $(MUTANT109_CLOCKS) \
		--reset $(MUTANT109_RESETS) --reset-ticks $(MUTANT109_RESET_TICKS) --threads $(MUTANT109_THREADS) \
		--budget $(MUTANT109_BUDGET_S)
	@( $(call EQUIVALENCE,$$(realpath $(MUTANT109)/proof),job.yaml) > /dev/null 2>&1 ); status=$$?; \
		echo $$status > $(MUTANT109)/proof/exit_code; \
		grep -E 'Found difference|diagnosis|Verdict' $(MUTANT109)/proof/eqcheck.log || true; \
		if [ $$status -ne 0 ]; then echo "mutant-109-proof: exit $$status, not proved"; exit 1; fi
