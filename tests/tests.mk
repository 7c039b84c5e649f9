# The project's own simulations beside the testbench: unknowns after reset, clock phase after sync, scan
# shift and the testbench's stopped run. The Makefile includes this file after its own variables.

SIMS := $(BUILD)/sims
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard tb/models/*.v)

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# copies with the suffix changed stand in for them. dff.v is left out, since it redefines flops of the
# sequential file.
KIT_MODEL_FILES := $(notdir $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) empty.v
KIT_MODELS := $(addprefix $(KIT_VERILOG)/,$(KIT_MODEL_FILES))
CELL_COPIES := $(foreach vt,L SL,$(patsubst %.v,$(SIMS)/cells/%_$(vt).v,$(KIT_MODEL_FILES)))
CELL_MODELS := $(KIT_MODELS) $(CELL_COPIES)

$(SIMS)/cells/%_L.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIMS)/cells/%_SL.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

.PHONY: sims xcheck xcheck-fault sync-phase sync-phase-rtl sync-phase-netlist sync-phase-fault scan-shift \
	scan-shift-fault stopped-access

# One simulation at a time, each on four threads
.NOTPARALLEL: sims sync-phase

sims: xcheck xcheck-fault sync-phase sync-phase-fault scan-shift scan-shift-fault

# Runs a harness in a folder of its own and shows its log. It passes on a zero exit with the closing PASS
# line and no FAIL line: $(1) folder, $(2) top, $(3) files, $(4) defines, $(5) include folders,
# $(6) plusargs, $(7) closing line
define run_harness
mkdir -p $(1) && printf '%s\n' $(abspath $(3)) > $(1)/files.f && rm -f $(1)/run.log; \
	( $(call SIMULATE_HARNESS,$(1)/files.f,$(2),$(4),$(5),$(6),$(1)/run.log) ); status=$$?; \
	cat $(1)/run.log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(1)/run.log || ! grep -q '^$(7)' $(1)/run.log; then \
		echo "FAIL $(2): exit $$status, see $(1)/run.log"; exit 1; fi
endef

# The same on a bad input, which must fail with the given line in its log. The log is shown indented,
# so that only the verdict starts a line with PASS or FAIL: $(1) to $(6) as above, $(7) expected line,
# $(8) target
define run_harness_fault
mkdir -p $(1) && printf '%s\n' $(abspath $(3)) > $(1)/files.f && rm -f $(1)/run.log; \
	( $(call SIMULATE_HARNESS,$(1)/files.f,$(2),$(4),$(5),$(6),$(1)/run.log) ); status=$$?; \
	sed 's/^/    /' $(1)/run.log; \
	if [ $$status -eq 0 ]; then echo "FAIL $(8): the bad input passed"; exit 1; fi; \
	if ! grep -q -F '$(7)' $(1)/run.log; then echo "FAIL $(8): the run failed, but not on the bad input"; exit 1; fi; \
	echo "PASS $(8): the bad input failed as expected"
endef

# Unknowns after reset, on the RTL
XCHECK_FILES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv
XCHECK_FAULT := $(SIMS)/xcheck_fault

xcheck: $(RTL_FILES) $(CELL_COPIES)
	@$(call run_harness,$(SIMS)/xcheck,xcheck_tb,$(XCHECK_FILES),,,,PASS xcheck:)

# Bad input: the register file with the reset of pready removed, so pready is unknown from power-up to
# the first transfer
CONTROL_REGISTERS = $(filter %control_registers.sv,$(RTL_FILES))

xcheck-fault: $(RTL_FILES) $(CELL_COPIES)
	@rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)
	@sed "0,/pready <= 1'b0;/{/pready <= 1'b0;/d}" $(CONTROL_REGISTERS) > $(XCHECK_FAULT)/control_registers.sv
	@test "$$(diff $(CONTROL_REGISTERS) $(XCHECK_FAULT)/control_registers.sv | grep -c '^<')" = 1 || \
		{ echo "FAIL xcheck-fault: no reset of pready to remove"; exit 1; }
	@$(call run_harness_fault,$(XCHECK_FAULT),xcheck_tb,$(patsubst $(CONTROL_REGISTERS),$(XCHECK_FAULT)/control_registers.sv,$(XCHECK_FILES)),,,,FAIL xcheck after rst_n and presetn: pready unknown,xcheck-fault)

# Clock phase after sync, on the RTL and on a netlist (the synthesized one unless SYNC_NETLIST names
# another)
SYNC_NETLIST ?= $(FLOW)/synth/$(TOP).v
SYNC_FILES = $(CELL_MODELS) $(MACRO_MODELS) tests/sync_phase/sync_phase_tb.sv

sync-phase: sync-phase-rtl sync-phase-netlist

sync-phase-rtl: $(RTL_FILES) $(CELL_COPIES)
	@$(call run_harness,$(SIMS)/sync_phase_rtl,sync_phase_tb,$(RTL_FILES) $(SYNC_FILES),,,,PASS sync_phase:)

sync-phase-netlist: $(filter $(FLOW)/synth/$(TOP).v,$(SYNC_NETLIST)) $(CELL_COPIES)
	@test -s "$(SYNC_NETLIST)" || { echo "FAIL sync-phase-netlist: no netlist $(SYNC_NETLIST)"; exit 1; }
	@echo "sync-phase-netlist: $(SYNC_NETLIST)"
	@$(call run_harness,$(SIMS)/sync_phase_netlist,sync_phase_tb,$(SYNC_NETLIST) $(SYNC_FILES),NETLIST,,,PASS sync_phase:)

# Bad input: the RTL judged against a latency of 9
sync-phase-fault: $(RTL_FILES) $(CELL_COPIES)
	@$(call run_harness_fault,$(SIMS)/sync_phase_fault,sync_phase_tb,$(RTL_FILES) $(SYNC_FILES),,,+sync_latency=9,FAIL first clk_q rise at t0+8,sync-phase-fault)

# Scan shift on a netlist with the chains stitched: by default the global placement, whose database
# the netlist is written from
SCAN_DATABASE ?= $(FLOW)/global_place/global_place.odb
SCAN_RECORD ?= $(FLOW)/global_place/scan_chains.txt
SCAN_NETLIST ?= $(SIMS)/scan_shift/global_place/$(TOP).v
SCAN_FILES = $(CELL_MODELS) $(MACRO_MODELS) tests/scan_shift/scan_shift_tb.sv
SCAN_RUN := $(SIMS)/scan_shift/run
SCAN_FAULT := $(SIMS)/scan_shift_fault
SCAN_MUX_FAULT ?=

$(SIMS)/scan_shift/global_place/$(TOP).v: private LAYOUT_THREADS := 4
$(SIMS)/scan_shift/global_place/$(TOP).v: $(SCAN_DATABASE) flow/write_netlist.tcl flow/common.tcl
	@mkdir -p $(dir $@)
	export FLOW_INPUT=$(abspath $(SCAN_DATABASE)) FLOW_STAGE_DIR=$(abspath $(dir $@)) && \
		$(call LAYOUT,flow/write_netlist.tcl,$(dir $@))

# The netlist is made here only in its default place; one named otherwise must be there already.
scan_inputs = $(filter $(SIMS)/scan_shift/global_place/$(TOP).v,$(SCAN_NETLIST)) $(CELL_COPIES)

define check_scan_inputs
for input in "$(SCAN_NETLIST)" "$(SCAN_RECORD)"; do \
	test -s "$$input" || { echo "FAIL $(1): no file $$input"; exit 1; }; done
endef

scan-shift: $(scan_inputs)
	@$(call check_scan_inputs,scan-shift)
	@rm -rf $(SCAN_RUN) && mkdir -p $(SCAN_RUN)
	@echo "scan-shift: $(SCAN_NETLIST), chains recorded in $(SCAN_RECORD)"
	@python3 tests/scan_shift/scan_chains.py trace --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) --exclusions $(SCAN_EXCLUSIONS) \
		--output $(SCAN_RUN)/scan_chains.svh; trace=$$?; \
	( $(call run_harness,$(SCAN_RUN),scan_shift_tb,$(SCAN_NETLIST) $(SCAN_FILES),,$(SCAN_RUN),,PASS scan_shift:) ); \
	simulation=$$?; [ $$trace -eq 0 ] && [ $$simulation -eq 0 ]

# Bad input: a copy of the netlist with the scan input of flop 426 of chain 3 left open. The trace and
# the simulation must both fail on it. Where SCAN_MUX_FAULT names the register of a flop behind a scan
# mux, a second copy has that mux's two selects swapped, so the flop takes its functional input during
# shift, and it must be the first flop of its chain to lose the pattern.
scan-shift-fault: $(scan_inputs)
	@$(call check_scan_inputs,scan-shift-fault)
	@rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	@python3 tests/scan_shift/scan_chains.py cut --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
		--chain 3 --position 426 --output $(SCAN_FAULT)/$(TOP).v
	@python3 tests/scan_shift/scan_chains.py trace --netlist $(SCAN_FAULT)/$(TOP).v --record $(SCAN_RECORD) --exclusions $(SCAN_EXCLUSIONS) \
		--output $(SCAN_FAULT)/scan_chains.svh > $(SCAN_FAULT)/trace.log; status=$$?; sed 's/^/    /' $(SCAN_FAULT)/trace.log; \
		if [ $$status -eq 0 ]; then echo "FAIL scan-shift-fault: the trace passed the cut chain"; exit 1; fi
	@$(call run_harness_fault,$(SCAN_FAULT),scan_shift_tb,$(SCAN_FAULT)/$(TOP).v $(SCAN_FILES),,$(SCAN_FAULT),,first flop that lost the pattern: position 426,scan-shift-fault)
ifneq ($(SCAN_MUX_FAULT),)
	@rm -rf $(SCAN_FAULT)/mux && mkdir -p $(SCAN_FAULT)/mux
	@python3 tests/scan_shift/scan_chains.py invert-select --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
		--register $(SCAN_MUX_FAULT) --output $(SCAN_FAULT)/mux/$(TOP).v
	@python3 tests/scan_shift/scan_chains.py trace --netlist $(SCAN_FAULT)/mux/$(TOP).v --record $(SCAN_RECORD) --exclusions $(SCAN_EXCLUSIONS) \
		--output $(SCAN_FAULT)/mux/scan_chains.svh > $(SCAN_FAULT)/mux/trace.log; status=$$?; sed 's/^/    /' $(SCAN_FAULT)/mux/trace.log; \
		if [ $$status -eq 0 ]; then echo "FAIL scan-shift-fault: the trace passed the swapped selects"; exit 1; fi
	@$(call run_harness_fault,$(SCAN_FAULT)/mux,scan_shift_tb,$(SCAN_FAULT)/mux/$(TOP).v $(SCAN_FILES),,$(SCAN_FAULT)/mux,,first flop that lost the pattern: position,scan-shift-fault)
	@grep -q -F ', $(SCAN_MUX_FAULT)$$_' $(SCAN_FAULT)/mux/run.log || \
		{ echo "FAIL scan-shift-fault: $(SCAN_MUX_FAULT) is not the first flop that lost the pattern"; exit 1; }
else
	@echo "scan-shift-fault: SCAN_MUX_FAULT names no flop behind a scan mux, so the swapped selects are not tried"
endif

# The testbench's stopped run: memory accesses cut off by a clk_dac stop and rst_n, on every memory. The
# bridge of release 1.0 fails it, so sims leaves it out; the ECO's bench runs its extended form
# (make eco1-stopped-access, and inside the ECO's test=resets).
STOPPED_FILES = $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tb/apb_requester.sv tb/awg_channel_tb.sv

stopped-access: $(RTL_FILES) $(CELL_COPIES)
	@$(call run_harness,$(SIMS)/stopped_access,awg_channel_tb,$(STOPPED_FILES),,,+test=stopped,BENCH PASS)

# A calibration step that the loop holds across a clk_dac stop, on the ECO's RTL. Its file list comes from
# the patched design.json, which a clean build makes only after the makefiles are read, so the simulation
# runs in a make of its own, with the cell copies in its own folder.
CALIBRATION_STOP := $(BUILD)/calibration_stop
CALIBRATION_STOP_FILES = $(ECO1_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) tests/calibration_stop/calibration_stop_tb.sv

.PHONY: calibration-stop calibration-stop-fault calibration-stop-run calibration-stop-fault-run

calibration-stop calibration-stop-fault:
	$(MAKE) eco1-source
	$(MAKE) $@-run SIMS=$(CALIBRATION_STOP)

calibration-stop-run: $(CELL_COPIES)
	@$(call run_harness,$(CALIBRATION_STOP)/run,calibration_stop_tb,$(CALIBRATION_STOP_FILES),,,,PASS calibration_stop:)

# Bad input: the harness expects the held step one clk_q edge after the first one
calibration-stop-fault-run: $(CELL_COPIES)
	@$(call run_harness_fault,$(CALIBRATION_STOP)/fault,calibration_stop_tb,$(CALIBRATION_STOP_FILES),EXPECT_LATE_WRITE_BACK,,,FAIL held step without rst_n,calibration-stop-fault)

# Release 1.1's mixer and corrector in lockstep with the low-power layout's copies, whose datapath stages
# load only for valid samples. The two copies share module names, so release 1.1's are simulated as
# renamed copies under the build folder. Both file lists come from patched design.json files, so the
# simulation runs in a make of its own, as calibration-stop does.
DATAPATH_ENABLE := $(BUILD)/datapath_enable
DATAPATH_ENABLE_MODULES := complex_mixer iq_corrector
DATAPATH_ENABLE_RELEASED := $(foreach module,$(DATAPATH_ENABLE_MODULES),$(DATAPATH_ENABLE)/released/$(module)_released.sv)
DATAPATH_ENABLE_SHARED = $(filter %/awg_pkg.sv %/clock_gate.sv %/clock_phase.sv,$(LP_RTL_FILES))
DATAPATH_ENABLE_PATCHED = $(filter $(addprefix %/,$(addsuffix .sv,$(DATAPATH_ENABLE_MODULES))),$(LP_RTL_FILES))
DATAPATH_ENABLE_SOURCES = $(filter $(addprefix %/,$(addsuffix .sv,$(DATAPATH_ENABLE_MODULES))),$(ECO1_RTL_FILES))
DATAPATH_ENABLE_FILES = $(DATAPATH_ENABLE_SHARED) $(DATAPATH_ENABLE_PATCHED) $(DATAPATH_ENABLE_RELEASED) $(CELL_MODELS) \
	tests/datapath_enable/datapath_enable_tb.sv
DATAPATH_ENABLE_FAULT := $(DATAPATH_ENABLE)/fault

.PHONY: datapath-enable datapath-enable-fault datapath-enable-run datapath-enable-fault-run

datapath-enable datapath-enable-fault:
	$(MAKE) eco1-source
	$(MAKE) lp-source
	$(MAKE) $@-run SIMS=$(DATAPATH_ENABLE)

# Release 1.1's copies of the two modules, renamed. The submodules are taken once, from the layout's
# RTL, so they must be the same in both.
define datapath_enable_released
rm -rf $(DATAPATH_ENABLE)/released && mkdir -p $(DATAPATH_ENABLE)/released; \
test "$(words $(DATAPATH_ENABLE_SOURCES))" = 2 && test "$(words $(DATAPATH_ENABLE_SHARED) $(DATAPATH_ENABLE_PATCHED))" = 5 || \
	{ echo "FAIL $(1): a module of the comparison is missing from a design.json"; exit 1; }; \
for source in $(DATAPATH_ENABLE_SOURCES); do \
	module=$$(basename $$source .sv); copy=$(DATAPATH_ENABLE)/released/$${module}_released.sv; \
	sed -E "s/^module $$module\b/module $${module}_released/" $$source > $$copy; \
	test "$$(diff $$source $$copy | grep -c '^<')" = 1 || { echo "FAIL $(1): no module line to rename in $$source"; exit 1; }; \
done; \
for shared in $(DATAPATH_ENABLE_SHARED); do \
	cmp -s $$shared $(ECO1)/rtl/$$(basename $$shared) || { echo "FAIL $(1): $$shared differs from release 1.1's"; exit 1; }; \
done
endef

datapath-enable-run: $(CELL_COPIES)
	@$(call datapath_enable_released,datapath-enable)
	@$(call run_harness,$(DATAPATH_ENABLE)/run,datapath_enable_tb,$(DATAPATH_ENABLE_FILES),,,,PASS datapath_enable:)

# Bad input: the layout's corrector with the tap sums loaded on valid[1] instead of valid[0], one cycle
# after their products. The mixers are not touched, so they must still agree.
DATAPATH_ENABLE_CORRECTOR = $(filter %/iq_corrector.sv,$(LP_RTL_FILES))

datapath-enable-fault-run: $(CELL_COPIES)
	@$(call datapath_enable_released,datapath-enable-fault)
	@rm -rf $(DATAPATH_ENABLE_FAULT) && mkdir -p $(DATAPATH_ENABLE_FAULT)
	@sed '/: g_taps/,/valid\[0\]/s/if (valid\[0\])/if (valid[1])/' $(DATAPATH_ENABLE_CORRECTOR) \
		> $(DATAPATH_ENABLE_FAULT)/iq_corrector.sv
	@test "$$(diff $(DATAPATH_ENABLE_CORRECTOR) $(DATAPATH_ENABLE_FAULT)/iq_corrector.sv | grep -c '^<')" = 1 || \
		{ echo "FAIL datapath-enable-fault: no tap sum enable on valid[0] to change"; exit 1; }
	@$(call run_harness_fault,$(DATAPATH_ENABLE_FAULT),datapath_enable_tb,$(patsubst $(DATAPATH_ENABLE_CORRECTOR),$(DATAPATH_ENABLE_FAULT)/iq_corrector.sv,$(DATAPATH_ENABLE_FILES)),,,,FAIL datapath_enable iq_corrector,datapath-enable-fault)
	@! grep -q -F 'FAIL datapath_enable complex_mixer' $(DATAPATH_ENABLE_FAULT)/run.log || \
		{ echo "FAIL datapath-enable-fault: the mixers differ too, so the run failed on more than the bad input"; exit 1; }
