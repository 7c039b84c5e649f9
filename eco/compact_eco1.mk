# Release 2.1: a metal-only ECO on the compact layout, which makes STATUS.WALK_ERROR sticky. The RTL
# patch applies to a copy of release 1.3's patched RTL and the bench patch to a copy of release 1.1's
# bench, both under build/compact_eco1, so that every released level rebuilds as it was. The Makefile
# includes this file after compact/compact.mk. Release 2.2 lays the patched RTL out anew, so make
# signoff and CI build only the patched sources and the walk error runs from here; the metal-only
# change, its layout targets and its sign-off run as released at commit fa17661.

COMPACT_ECO1 := $(BUILD)/compact_eco1
COMPACT_ECO1_CONFIG := signoff/$(TOP)_compact_eco1.toml
COMPACT_ECO1_DESIGN := $(COMPACT_ECO1)/design.json
COMPACT_ECO1_PATCHES := eco/walk_error.patch $(wildcard eco/walk_error_bench.patch)

# The patched copy is made again whenever release 1.3's sources, release 1.1's bench or a patch change.
$(COMPACT_ECO1)/source.sha256: FORCE | $(LP_DESIGN)
	$(call content_stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(wildcard $(ECO1)/tb/*.sv) $(COMPACT_ECO1_PATCHES))

$(COMPACT_ECO1_DESIGN): $(COMPACT_ECO1)/source.sha256
	rm -rf $(COMPACT_ECO1)/rtl $(COMPACT_ECO1)/tb $@
	cp -r $(LP)/rtl $(COMPACT_ECO1)/rtl
	cp -r $(ECO1)/tb $(COMPACT_ECO1)/tb
	sed -e 's|build/lp/rtl/|build/compact_eco1/rtl/|' -e 's|build/eco1/tb/|build/compact_eco1/tb/|' $(LP_DESIGN) > $@
	cd $(COMPACT_ECO1) && for patch in $(abspath $(COMPACT_ECO1_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done

COMPACT_ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: compact-eco1-source

compact-eco1-source: $(COMPACT_ECO1_DESIGN)

# The walk error miss of releases 1.0 to 2.0: the bench's walk_status run on release 2.0's RTL, which
# fails, and the same run on the patched RTL, which passes. The file lists come from design.json files
# that a clean build makes only after the makefiles are read, so each runs in a make of its own.
WALK_STATUS_BENCH = $(COMPACT_ECO1)/tb/apb_requester.sv $(COMPACT_ECO1)/tb/awg_channel_tb.sv

.PHONY: walk-error-miss walk-error-miss-run compact-eco1-walk-status compact-eco1-walk-status-run

walk-error-miss: $(COMPACT_ECO1_DESIGN) $(LP_DESIGN)
	$(MAKE) walk-error-miss-run

walk-error-miss-run: $(CELL_COPIES)
	@$(call run_harness,$(COMPACT_ECO1)/sims/walk_error_miss,awg_channel_tb,$(LP_RTL_FILES) $(CELL_MODELS) \
		$(MACRO_MODELS) $(WALK_STATUS_BENCH),,,+test=walk_status,BENCH PASS)

compact-eco1-walk-status: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco1-walk-status-run

compact-eco1-walk-status-run: $(CELL_COPIES)
	@$(call run_harness,$(COMPACT_ECO1)/sims/walk_status,awg_channel_tb,$(COMPACT_ECO1_RTL_FILES) $(CELL_MODELS) \
		$(MACRO_MODELS) $(WALK_STATUS_BENCH),,,+test=walk_status,BENCH PASS)

# Walk error windows that walk_status leaves open: the clearing write, presetn, rst_n at a walk's last
# sample, presetn with clk_dac stopped and the flag up, and power-up. The test is a patch on a copy of
# the level's bench. It runs once for each power-up combination of the bench (+walk_power_up), since
# each starts from its own values at time zero: from unknowns, and again from random register values,
# since an unknown can hide a stale value that a real flop would pass on.
COMPACT_ECO1_EDGES := $(BUILD)/compact_eco1_edges
COMPACT_ECO1_EDGES_PATCH := eco/walk_edges_bench.patch
COMPACT_ECO1_EDGES_FAULT := $(COMPACT_ECO1_EDGES)/fault
WALK_EDGES_BENCH = $(COMPACT_ECO1_EDGES)/tb/apb_requester.sv $(COMPACT_ECO1_EDGES)/tb/awg_channel_tb.sv
WALK_EDGES_FILES = $(COMPACT_ECO1_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(WALK_EDGES_BENCH)
WALK_EDGES_POWER_UPS := 0 1 2 3 4 5 6 7 8 9

# The copy is made again whenever the level's bench or the patch changes.
$(COMPACT_ECO1_EDGES)/source.sha256: FORCE | $(COMPACT_ECO1_DESIGN)
	$(call content_stamp,$(wildcard $(COMPACT_ECO1)/tb/*.sv) $(COMPACT_ECO1_EDGES_PATCH))

$(COMPACT_ECO1_EDGES)/tb/awg_channel_tb.sv: $(COMPACT_ECO1_EDGES)/source.sha256
	rm -rf $(COMPACT_ECO1_EDGES)/tb
	cp -r $(COMPACT_ECO1)/tb $(COMPACT_ECO1_EDGES)/tb
	cd $(COMPACT_ECO1_EDGES) && patch -p1 --no-backup-if-mismatch -s < $(abspath $(COMPACT_ECO1_EDGES_PATCH))

.PHONY: compact-eco1-walk-edges compact-eco1-walk-edges-run compact-eco1-walk-edges-fault \
	compact-eco1-walk-edges-fault-run

compact-eco1-walk-edges: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco1-walk-edges-run

# Every combination runs, and the target fails at the end if any run failed.
compact-eco1-walk-edges-run: $(COMPACT_ECO1_EDGES)/tb/awg_channel_tb.sv $(CELL_COPIES)
	@status=0; for power_up in $(WALK_EDGES_POWER_UPS); do \
		echo "walk_edges: power-up $$power_up from unknowns"; \
		( $(call run_harness,$(COMPACT_ECO1_EDGES)/sims/power_up_$$power_up,awg_channel_tb,$(WALK_EDGES_FILES),,, \
		+test=walk_edges +walk_power_up=$$power_up,BENCH PASS) ) || status=1; \
		echo "walk_edges: power-up $$power_up from random values"; \
		( $(call run_harness,$(COMPACT_ECO1_EDGES)/sims/power_up_$${power_up}_random,awg_channel_tb,$(WALK_EDGES_FILES),,, \
		+test=walk_edges +walk_power_up=$$power_up $(call SIMULATE_RANDOM_START,$$((power_up + 1)),$(TOP)),BENCH PASS) ) \
		|| status=1; done; exit $$status

# Bad inputs, each a copy of one patched RTL file with one part of the change removed. Without the arming
# after presetn the flag counts as soon as the APB side leaves reset, so an old error's flag, still up
# with clk_dac stopped, sets the bit again. Without the mask on the flag's delay stages their power-up
# value sets the bit when clk_q first runs after presetn. With the mask taken from the clk_q copy of
# rst_n alone, as in the first form of the change, rst_n falling just after the issuing edge cuts the
# flag to one cycle, which pclk can miss.
WALK_EDGES_BRIDGE = $(filter %/apb_bridge.sv,$(COMPACT_ECO1_RTL_FILES))
WALK_EDGES_SEQUENCER = $(filter %/sequencer.sv,$(COMPACT_ECO1_RTL_FILES))
WALK_EDGES_ARMING_LINE := BENCH FAIL walk_edges: (d) clk_dac stopped 0 clk_q edges after the error, after presetn with the clock stopped: WALK_ERROR read other than 0
WALK_EDGES_MASK_LINE := BENCH FAIL walk_edges: (e) power-up 0, clocks TOGETHER, after both resets, while clk_dac starts: WALK_ERROR read other than 0
WALK_EDGES_CUT_LINE := BENCH FAIL walk_edges: (c) rst_n fell 0.05 ns from the issuing edge at 33938.020 ns, 0.650 ns after a pclk edge, with WALK_ERROR 0 before: WALK_ERROR read 0 in the first cycle after rst_n, expected 1

compact-eco1-walk-edges-fault: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco1-walk-edges-fault-run

compact-eco1-walk-edges-fault-run: $(COMPACT_ECO1_EDGES)/tb/awg_channel_tb.sv $(CELL_COPIES)
	@rm -rf $(COMPACT_ECO1_EDGES_FAULT) && mkdir -p $(addprefix $(COMPACT_ECO1_EDGES_FAULT)/,arming mask cut)
	@sed 's/if (walk_error_armed && walk_error_p) begin/if (walk_error_p) begin/' $(WALK_EDGES_BRIDGE) \
		> $(COMPACT_ECO1_EDGES_FAULT)/arming/apb_bridge.sv
	@test "$$(diff $(WALK_EDGES_BRIDGE) $(COMPACT_ECO1_EDGES_FAULT)/arming/apb_bridge.sv | grep -c '^<')" = 1 || \
		{ echo "FAIL compact-eco1-walk-edges-fault: no arming to remove"; exit 1; }
	@$(call run_harness_fault,$(COMPACT_ECO1_EDGES_FAULT)/arming,awg_channel_tb, \
		$(patsubst $(WALK_EDGES_BRIDGE),$(COMPACT_ECO1_EDGES_FAULT)/arming/apb_bridge.sv,$(WALK_EDGES_FILES)),,, \
		+test=walk_edges +walk_power_up=0,$(WALK_EDGES_ARMING_LINE),compact-eco1-walk-edges-fault)
	@sed 's/((walk_error_delay\[0\] | walk_error_delay\[1\]) & (error_counting | walk_error))/(walk_error_delay[0] | walk_error_delay[1])/' \
		$(WALK_EDGES_SEQUENCER) > $(COMPACT_ECO1_EDGES_FAULT)/mask/sequencer.sv
	@test "$$(diff $(WALK_EDGES_SEQUENCER) $(COMPACT_ECO1_EDGES_FAULT)/mask/sequencer.sv | grep -c '^<')" = 1 || \
		{ echo "FAIL compact-eco1-walk-edges-fault: no mask to remove"; exit 1; }
	@$(call run_harness_fault,$(COMPACT_ECO1_EDGES_FAULT)/mask,awg_channel_tb, \
		$(patsubst $(WALK_EDGES_SEQUENCER),$(COMPACT_ECO1_EDGES_FAULT)/mask/sequencer.sv,$(WALK_EDGES_FILES)),,, \
		+test=walk_edges +walk_power_up=0,$(WALK_EDGES_MASK_LINE),compact-eco1-walk-edges-fault)
	@sed 's/& (error_counting | walk_error))/\& error_counting)/' $(WALK_EDGES_SEQUENCER) > $(COMPACT_ECO1_EDGES_FAULT)/cut/sequencer.sv
	@test "$$(diff $(WALK_EDGES_SEQUENCER) $(COMPACT_ECO1_EDGES_FAULT)/cut/sequencer.sv | grep -c '^<')" = 1 || \
		{ echo "FAIL compact-eco1-walk-edges-fault: no flag hold to remove"; exit 1; }
	@$(call run_harness_fault,$(COMPACT_ECO1_EDGES_FAULT)/cut,awg_channel_tb, \
		$(patsubst $(WALK_EDGES_SEQUENCER),$(COMPACT_ECO1_EDGES_FAULT)/cut/sequencer.sv,$(WALK_EDGES_FILES)),,, \
		+test=walk_edges +walk_power_up=0,$(WALK_EDGES_CUT_LINE),compact-eco1-walk-edges-fault)

# Synthesis of the patched RTL with release 1.3's script, constraints and gating setting. Its netlist
# stands for the patched design in the sign-off's equivalence check, and the plan counts the changed
# cones from it.
compact_eco1_synth_variables = FLOW=$(COMPACT_ECO1)/flow SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO1_DESIGN)"))["files"]))')"

.PHONY: compact-eco1-synth

compact-eco1-synth: $(COMPACT_ECO1_DESIGN)
	$(MAKE) synth $(compact_eco1_synth_variables)

# The change on release 2.0's final database: spare pins rewired, used flops on clock leaves, only the
# touched nets routed again, then the flow's final stage, the GDS and the figures of each mode and corner.
COMPACT_ECO1_START := $(COMPACT_FLOW)/final/final.odb
COMPACT_ECO1_MAPPING := eco/walk_error_eco.tcl
COMPACT_ECO1_SCAN_START := $(COMPACT_FLOW)/global_place/scan_chains.txt
COMPACT_ECO1_ROUTE := $(COMPACT_ECO1)/route
COMPACT_ECO1_FINAL := $(COMPACT_ECO1)/final

# $(1) stage folder, $(2) input database, $(3) SDC
compact_eco1_environment = FLOW_STAGE_DIR=$(abspath $(1)) FLOW_INPUT=$(abspath $(2)) FLOW_SDC=$(abspath $(3)) \
	FLOW_NETLIST=$(abspath $(COMPACT_FLOW)/synth/$(TOP).v) FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS))

$(COMPACT_ECO1_ROUTE)/inputs.sha256: FORCE
	$(call content_stamp,$(COMPACT_ECO1_START) $(COMPACT_ECO1_MAPPING) $(COMPACT_ECO1_SCAN_START) $(SDC_FUNC) \
		$(COMPACT_SETTINGS) tools/tools.mk \
		$(addprefix flow/,common.tcl eco_spare.tcl))

$(COMPACT_ECO1_ROUTE)/eco_spare.odb: $(COMPACT_ECO1_ROUTE)/inputs.sha256
	export $(call compact_eco1_environment,$(COMPACT_ECO1_ROUTE),$(COMPACT_ECO1_START),$(SDC_FUNC)) \
		ECO_MAPPING=$(abspath $(COMPACT_ECO1_MAPPING)) ECO_SCAN_RECORD=$(abspath $(COMPACT_ECO1_SCAN_START)) && \
		$(call LAYOUT,flow/eco_spare.tcl,$(COMPACT_ECO1_ROUTE))
	$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_ROUTE)/eco_spare.log)

$(COMPACT_ECO1_FINAL)/inputs.sha256: FORCE | $(COMPACT_ECO1_ROUTE)/eco_spare.odb
	$(call content_stamp,$(COMPACT_ECO1_ROUTE)/eco_spare.odb $(SDC_FUNC) $(COMPACT_SETTINGS) tools/tools.mk \
		$(addprefix flow/,common.tcl final.tcl))

$(COMPACT_ECO1_FINAL)/final.odb: $(COMPACT_ECO1_FINAL)/inputs.sha256
	export $(call compact_eco1_environment,$(COMPACT_ECO1_FINAL),$(COMPACT_ECO1_ROUTE)/eco_spare.odb,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/final.tcl,$(COMPACT_ECO1_FINAL))
	$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_FINAL)/final.log)

$(COMPACT_ECO1_FINAL)/gds.sha256: FORCE | $(COMPACT_ECO1_FINAL)/final.odb
	$(call content_stamp,$(COMPACT_ECO1_FINAL)/final.def flow/merge_gds.py tools/tools.mk)

$(COMPACT_ECO1_FINAL)/$(TOP).gds: $(COMPACT_ECO1_FINAL)/gds.sha256
	$(call MERGE_GDS,$(COMPACT_ECO1_FINAL)/final.def,$@,$(MACRO_MASTERS))

$(COMPACT_ECO1_FINAL)/figures.sha256: FORCE | $(COMPACT_ECO1_FINAL)/final.odb
	$(call content_stamp,$(COMPACT_ECO1_FINAL)/final.odb $(report_inputs))

# Figures in one mode at one corner: $(1) mode, $(2) corner
define compact_eco1_report
@mkdir -p $(COMPACT_ECO1_FINAL)/$(1)_$(2)
export $(call compact_eco1_environment,$(COMPACT_ECO1_FINAL)/$(1)_$(2),$(COMPACT_ECO1_FINAL)/final.odb,constraints/$(TOP)_$(1).sdc) \
	FLOW_CORNERS=$(2) FLOW_PARASITICS=extracted FLOW_REPORT=$(abspath $(COMPACT_ECO1_FINAL)/$(1)_$(2)/report.txt) && \
	$(call LAYOUT,flow/report.tcl,$(COMPACT_ECO1_FINAL)/$(1)_$(2))
$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_FINAL)/$(1)_$(2)/report.log)
endef

$(COMPACT_ECO1_FINAL)/figures.txt: $(COMPACT_ECO1_FINAL)/figures.sha256
	$(call compact_eco1_report,func,ss)
	$(call compact_eco1_report,func,tt)
	$(call compact_eco1_report,func,ff)
	$(call compact_eco1_report,shift,ss)
	$(call compact_eco1_report,shift,ff)
	@for report in func_ss func_tt func_ff shift_ss shift_ff; do echo "# $$report"; \
		cat $(COMPACT_ECO1_FINAL)/$$report/report.txt; done > $@

# The new paths: worst setup and hold through each used spare cell, in each mode at SS and FF
COMPACT_ECO1_PATHS := $(COMPACT_ECO1_FINAL)/paths

$(COMPACT_ECO1_PATHS)/inputs.sha256: FORCE | $(COMPACT_ECO1_FINAL)/final.odb
	$(call content_stamp,$(COMPACT_ECO1_FINAL)/final.odb $(COMPACT_ECO1_FINAL)/$(TOP).spef $(COMPACT_ECO1_ROUTE)/eco_spare.txt \
		$(SDC_FUNC) $(SDC_SHIFT) $(COMPACT_SETTINGS) tools/tools.mk $(addprefix flow/,common.tcl eco_paths.tcl))

define compact_eco1_paths
@mkdir -p $(COMPACT_ECO1_PATHS)/$(1)_$(2)
export $(call compact_eco1_environment,$(COMPACT_ECO1_PATHS)/$(1)_$(2),$(COMPACT_ECO1_FINAL)/final.odb,constraints/$(TOP)_$(1).sdc) \
	FLOW_CORNERS=$(2) FLOW_SPEF=$(abspath $(COMPACT_ECO1_FINAL)/$(TOP).spef) ECO_RECORD=$(abspath $(COMPACT_ECO1_ROUTE)/eco_spare.txt) \
	FLOW_REPORT=$(abspath $(COMPACT_ECO1_PATHS)/$(1)_$(2)/paths.txt) && $(call LAYOUT,flow/eco_paths.tcl,$(COMPACT_ECO1_PATHS)/$(1)_$(2))
$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_PATHS)/$(1)_$(2)/eco_paths.log)
endef

$(COMPACT_ECO1_FINAL)/paths.txt: $(COMPACT_ECO1_PATHS)/inputs.sha256
	$(call compact_eco1_paths,func,ss)
	$(call compact_eco1_paths,func,ff)
	$(call compact_eco1_paths,shift,ss)
	$(call compact_eco1_paths,shift,ff)
	@for report in func_ss func_ff shift_ss shift_ff; do sed "s/^/$${report%_*} /" $(COMPACT_ECO1_PATHS)/$$report/paths.txt; done > $@

.PHONY: compact-eco1-layout compact-eco1-layout-run compact-eco1-route

# Release 2.0's layout is built first, in a make of its own.
compact-eco1-layout: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-layout
	$(MAKE) compact-eco1-synth
	$(MAKE) compact-eco1-layout-run

compact-eco1-layout-run: $(COMPACT_ECO1_FINAL)/final.odb $(COMPACT_ECO1_FINAL)/figures.txt $(COMPACT_ECO1_FINAL)/$(TOP).gds \
	$(COMPACT_ECO1_FINAL)/paths.txt

compact-eco1-route: $(COMPACT_ECO1_ROUTE)/eco_spare.odb

# The change and its final stage alone, on release 2.0's layout
.PHONY: compact-eco1-stage compact-eco1-stage-run

compact-eco1-stage:
	$(MAKE) compact-layout
	$(MAKE) compact-eco1-stage-run

compact-eco1-stage-run: $(COMPACT_ECO1_FINAL)/final.odb

# The stage's own check must stop a run in which one spare cell has moved.
COMPACT_ECO1_STAGE_FAULT := $(COMPACT_ECO1)/fault/route

.PHONY: compact-eco1-stage-fault

compact-eco1-stage-fault: compact-eco1-stage
	@rm -rf $(COMPACT_ECO1_STAGE_FAULT) && mkdir -p $(COMPACT_ECO1_STAGE_FAULT)
	@if ( export $(call compact_eco1_environment,$(COMPACT_ECO1_STAGE_FAULT),$(COMPACT_ECO1_START),$(SDC_FUNC)) \
		ECO_MAPPING=$(abspath $(COMPACT_ECO1_MAPPING)) ECO_SCAN_RECORD=$(abspath $(COMPACT_ECO1_SCAN_START)) \
		ECO_FAULT_MOVE=spare_2_0_flop && \
		$(call LAYOUT,flow/eco_spare.tcl,$(COMPACT_ECO1_STAGE_FAULT)) ); then \
		echo "FAIL compact-eco1-stage-fault: the stage passed with a moved cell"; exit 1; fi
	@grep -q 'the change moved, resized, added or removed cells: spare_2_0_flop$$' $(COMPACT_ECO1_STAGE_FAULT)/eco_spare.log || \
		{ echo "FAIL compact-eco1-stage-fault: the stage failed, but not on the moved cell"; exit 1; }
	@echo "PASS compact-eco1-stage-fault: the stage stopped on the moved spare_2_0_flop"

# Hand-off views of the changed layout, made and checked by the release's own rules
COMPACT_ECO1_HANDOFF := $(COMPACT_ECO1)/handoff

.PHONY: compact-eco1-handoff compact-eco1-handoff-fault compact-eco1-crossing-report-doc compact-eco1-layout-picture

compact-eco1-handoff: compact-eco1-layout
	$(MAKE) handoff HANDOFF=$(COMPACT_ECO1_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_ECO1_FINAL) HANDOFF_TARGET=compact-eco1-handoff \
		$(compact_eco1_crossing) \
		FLOW=$(COMPACT_ECO1)/flow FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS))

compact-eco1-handoff-fault: compact-eco1-handoff
	$(MAKE) handoff-fault HANDOFF=$(COMPACT_ECO1_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_ECO1_FINAL) $(compact_eco1_crossing) \
		HANDOFF_TARGET=compact-eco1-handoff FLOW=$(COMPACT_ECO1)/flow FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS))

compact-eco1-crossing-report-doc:
	test -s $(COMPACT_ECO1_HANDOFF)/crossing_report.rst || { echo "run make compact-eco1-handoff first"; exit 1; }
	cp $(COMPACT_ECO1_HANDOFF)/crossing_report.rst doc/crossing_report_compact_eco1.rst

# Picture of the changed layout, drawn as release 2.0's is, with the used spare sets marked
compact-eco1-layout-picture: runs/compact-eco1-layout.png

runs/compact-eco1-layout.png: $(COMPACT_ECO1_FINAL)/$(TOP).gds flow/layout_picture.py $(COMPACT_ECO1_ROUTE)/eco_spare.txt
	klayout -zz -rd gds_file=$(abspath $<) -rd png_file=$(abspath $@) -rd platform=$(FLOW_HOME)/platforms/asap7 \
		-rd macros="$(MACRO_MASTERS)" -rd mark_def=$(abspath $(COMPACT_ECO1_FINAL)/final.def) \
		-rd mark_record=$(abspath $(COMPACT_ECO1_ROUTE)/eco_spare.txt) -r $(abspath flow/layout_picture.py) \
		> $(COMPACT_ECO1)/layout_picture.log 2>&1
	@cat $(COMPACT_ECO1)/layout_picture.log

# Lock, design and bench of the patched RTL and bench
.PHONY: compact-eco1-function compact-eco1-early compact-eco1-checks compact-eco1-sims compact-eco1-sims-run \
	compact-eco1-spares compact-eco1-spares-fault compact-eco1-gate-units

compact-eco1-function: $(COMPACT_ECO1_DESIGN)
	signoff run $(COMPACT_ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/compact_eco1_function

# The own checks on the changed layout. Its floorplan and placement are release 2.0's, which the frozen
# check holds cell by cell, so the floorplan and scan check reads the final database as release 2.0's does.
compact_eco1_crossing = CROSSING_ASYNCHRONOUS=$(COMPACT_ECO1_FINAL)/paths.txt CROSSING_ASYNCHRONOUS_REASON="The walk error \
	flag is a clk_q register that stands three clk_q cycles (10.7 ns) after the last error of a burst, longer than a \
	pclk period and the capture window together, and the two-flop synchronizer u_status_sync brings it to pclk, where \
	the sticky STATUS bit is set from its level."
compact_eco1_checks = $(compact_eco1_crossing) CHECKS=$(COMPACT_ECO1)/checks CLOCK_DATABASE=$(COMPACT_ECO1_FINAL)/final.odb \
	CLOCK_SPEF=$(COMPACT_ECO1_FINAL)/$(TOP).spef CELL_DATABASE=$(COMPACT_ECO1_FINAL)/final.odb \
	FLOORPLAN_DATABASE=$(COMPACT_ECO1_FINAL)/final.odb \
	WORST_PATH_DATABASE=$(COMPACT_ECO1_FINAL)/final.odb WORST_PATH_SPEF=$(COMPACT_ECO1_FINAL)/$(TOP).spef \
	SCAN_EXCLUSIONS=eco/scan_exclusions.txt \
	FLOORPLAN_UTILIZATION_MEASURED="the change keeps release 2.0's compact die and every cell of it"
compact_eco1_sims = RTL_FILES="$(COMPACT_ECO1_RTL_FILES)" SIMS=$(COMPACT_ECO1)/sims SCAN_EXCLUSIONS=eco/scan_exclusions.txt \
	SYNC_NETLIST=$(COMPACT_ECO1_FINAL)/$(TOP).v SCAN_NETLIST=$(COMPACT_ECO1_FINAL)/$(TOP).v \
	SCAN_RECORD=$(COMPACT_ECO1_ROUTE)/scan_chains.txt SCAN_MUX_FAULT=u_apb_bridge/bridge_request

compact-eco1-checks:
	$(MAKE) check-floorplan measure-clocks measure-cells crossing-report worst-paths $(compact_eco1_checks)

compact-eco1-sims: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco1-sims-run

compact-eco1-sims-run:
	$(MAKE) -k sims compact-eco1-walk-status-run compact-eco1-walk-edges-run compact-eco1-walk-edges-fault-run \
		$(compact_eco1_sims)

# Spare cells on the changed DEF: the used pins are held to the design and every other input to its tie.
compact-eco1-spares compact-eco1-spares-fault: compact-eco1-stage
	$(MAKE) $(@:compact-eco1-%=check-%) SPARE_DEF=$(COMPACT_ECO1_FINAL)/final.def SPARE_LIST=$(COMPACT_SPARES) \
		SPARE_CHECKS=$(COMPACT_ECO1)/checks SPARE_USED=$(COMPACT_ECO1_ROUTE)/eco_spare.txt

# The change adds no clock gate: the gates are release 2.0's, in the two gated units alone.
compact-eco1-gate-units: compact-eco1-layout
	@$(call lp_gate_units,$(COMPACT_FLOW)/floorplan/scan_swap.txt)

# Early sign-off of the changed layout's final DEF: its constraints and taps
compact-eco1-early: compact-eco1-layout
	signoff run $(COMPACT_ECO1_CONFIG) --early $(COMPACT_ECO1_FINAL)/final.def --out $(BUILD)/signoff/compact_eco1_early

# The whole sign-off of the changed layout; only its closing line SIGNOFF PASS passes.
compact_eco1_signoff_full = signoff run $(COMPACT_ECO1_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/compact_eco1_full 2>&1 | \
	tee $(BUILD)/signoff/compact_eco1_full.log && tail -n 1 $(BUILD)/signoff/compact_eco1_full.log | grep -q '^SIGNOFF PASS'

# The miss of releases 1.0 to 2.0 is shown when the walk_status run fails on release 2.0's RTL with the
# miss as its first FAIL line.
WALK_ERROR_MISS_LINE := BENCH FAIL walk_status: WALK_ERROR not set after a walk error that a waiting trigger followed at once

.PHONY: walk-error-miss-shown compact-eco1-ci

walk-error-miss-shown:
	@if $(MAKE) walk-error-miss > $(COMPACT_ECO1)/walk_error_miss.log 2>&1; then \
		echo "FAIL walk-error-miss-shown: the walk_status run passed on release 2.0's RTL"; exit 1; fi
	@grep -m 1 '^BENCH FAIL' $(COMPACT_ECO1)/sims/walk_error_miss/run.log | tee $(COMPACT_ECO1)/walk_error_miss_first.txt
	@grep -q -F '$(WALK_ERROR_MISS_LINE)' $(COMPACT_ECO1)/walk_error_miss_first.txt || \
		{ echo "FAIL walk-error-miss-shown: release 2.0's RTL failed, but not first on the miss"; exit 1; }
	@echo "PASS walk-error-miss-shown: release 2.0's RTL misses the walk error, as listed"

# CI: the walk_edges test seen failing on release 2.1's bad inputs, and the miss on release 2.0's RTL
compact-eco1-ci: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco1-walk-edges-fault walk-error-miss-shown
