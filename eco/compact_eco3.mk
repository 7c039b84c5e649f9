# Release 2.3: release 2.2 with the discard of an entry commit tied to the window it meets, laid out anew
# in release 2.0's compact floorplan. The RTL patch applies to a copy of release 2.2's patched RTL and the
# bench patch to a copy of its bench, both under build/compact_eco3, and the layout runs the compact
# derivative's stages and settings on a synthesis of the patched RTL. The Makefile includes this file
# after eco/compact_eco2.mk.

COMPACT_ECO3 := $(BUILD)/compact_eco3
COMPACT_ECO3_FLOW := $(COMPACT_ECO3)/flow
COMPACT_ECO3_CONFIG := signoff/$(TOP)_compact_eco3.toml
COMPACT_ECO3_DESIGN := $(COMPACT_ECO3)/design.json
COMPACT_ECO3_PATCHES := eco/window_discard.patch $(wildcard eco/window_discard_bench.patch)
COMPACT_ECO3_EXCLUSIONS := $(COMPACT_EXCLUSIONS)

# The patched copy is made again whenever release 2.2's sources or bench or a patch change. The sign-off
# bench takes at most 12 runs, so the new test runs inside its entry run, and its coverage, mutants and
# netlist runs take it too.

$(COMPACT_ECO3)/source.sha256: FORCE | $(COMPACT_ECO2_DESIGN)
	$(call content_stamp,$(COMPACT_ECO2_DESIGN) $(COMPACT_ECO2_RTL_FILES) $(wildcard $(COMPACT_ECO2)/tb/*.sv) \
		$(COMPACT_ECO3_PATCHES))

$(COMPACT_ECO3_DESIGN): $(COMPACT_ECO3)/source.sha256
	rm -rf $(COMPACT_ECO3)/rtl $(COMPACT_ECO3)/tb $@
	cp -r $(COMPACT_ECO2)/rtl $(COMPACT_ECO3)/rtl
	cp -r $(COMPACT_ECO2)/tb $(COMPACT_ECO3)/tb
	cd $(COMPACT_ECO3) && for patch in $(abspath $(COMPACT_ECO3_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|build/compact_eco2/rtl/|build/compact_eco3/rtl/|' -e 's|build/compact_eco2/tb/|build/compact_eco3/tb/|' \
		$(COMPACT_ECO2_DESIGN) > $@

COMPACT_ECO3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO3_DESIGN)"))["files"]))' 2>/dev/null)
COMPACT_ECO3_BENCH = $(COMPACT_ECO3)/tb/apb_requester.sv $(COMPACT_ECO3)/tb/awg_channel_tb.sv

.PHONY: compact-eco3-source

compact-eco3-source: $(COMPACT_ECO3_DESIGN)

# The layout: release 2.0's stages, settings, spare cells and repair and hold stages on the patched RTL's
# synthesis, with release 1.3's script and gating setting. Every pin is copied from release 2.0's
# floorplan, since the pin placer's choice inside a group's share of an edge follows the netlist.
COMPACT_ECO3_RELEASED_PINS := $(COMPACT_FLOW)/floorplan/floorplan.def

compact_eco3_variables = FLOW=$(COMPACT_ECO3_FLOW) ROUTE_ECO=1 ROUTE_HOLD_ECO=1 FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS)) \
	FLOW_RELEASED_PINS=$(abspath $(COMPACT_ECO3_RELEASED_PINS)) \
	STAMP_EXTRA="$(COMPACT_STAMP_EXTRA) $(COMPACT_ECO3_RELEASED_PINS)" SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	SCAN_EXCLUSIONS=$(COMPACT_ECO3_EXCLUSIONS) SCAN_MUX_FAULT=u_apb_bridge/bridge_request \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO3_DESIGN)"))["files"]))')"

.PHONY: compact-eco3-synth compact-eco3-floorplan compact-eco3-global-place compact-eco3-place compact-eco3-cts \
	compact-eco3-route compact-eco3-layout

compact-eco3-synth: $(COMPACT_ECO3_DESIGN)
	$(MAKE) compact-floorplan
	$(MAKE) synth $(compact_eco3_variables)

compact-eco3-floorplan: compact-eco3-synth
	$(MAKE) floorplan $(compact_eco3_variables)

compact-eco3-global-place: compact-eco3-synth
	$(MAKE) global_place $(compact_eco3_variables)

compact-eco3-place: compact-eco3-synth
	$(MAKE) place $(compact_eco3_variables)

compact-eco3-cts: compact-eco3-synth
	$(MAKE) cts $(compact_eco3_variables)

compact-eco3-route: compact-eco3-synth
	$(MAKE) route $(compact_eco3_variables)

# Release 2.0's layout is the frozen check's start, so it is built first, in a make of its own.
compact-eco3-layout: compact-eco3-synth
	$(MAKE) compact-layout
	$(MAKE) synth cts route final gds $(compact_eco3_variables)

# Hand-off views of the layout, made and checked by the release's own rules
COMPACT_ECO3_HANDOFF := $(COMPACT_ECO3)/handoff

.PHONY: compact-eco3-handoff compact-eco3-handoff-fault compact-eco3-crossing-report-doc compact-eco3-layout-picture

compact-eco3-handoff: compact-eco3-layout
	$(MAKE) handoff HANDOFF=$(COMPACT_ECO3_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_ECO3_FLOW)/final HANDOFF_TARGET=compact-eco3-handoff \
		$(compact_eco3_variables)

compact-eco3-handoff-fault: compact-eco3-handoff
	$(MAKE) handoff-fault HANDOFF=$(COMPACT_ECO3_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_ECO3_FLOW)/final \
		HANDOFF_TARGET=compact-eco3-handoff $(compact_eco3_variables)

# The documented copy of the layout's crossing report is its hand-off report, renewed only here.
compact-eco3-crossing-report-doc:
	test -s $(COMPACT_ECO3_HANDOFF)/crossing_report.rst || { echo "run make compact-eco3-handoff first"; exit 1; }
	cp $(COMPACT_ECO3_HANDOFF)/crossing_report.rst doc/crossing_report_compact_eco3.rst

# Picture of the final layout, drawn as release 2.0's is
compact-eco3-layout-picture: runs/compact-eco3-layout.png

runs/compact-eco3-layout.png: $(COMPACT_ECO3_FLOW)/final/$(TOP).gds flow/layout_picture.py
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(COMPACT_ECO3)/layout_picture.log)
	@cat $(COMPACT_ECO3)/layout_picture.log

# Lock, design and bench of the patched RTL and bench, and apart from them, since their builds need too
# much memory beside CI's other function runs, its coverage and mutants
.PHONY: compact-eco3-function compact-eco3-coverage compact-eco3-power compact-eco3-early compact-eco3-equiv \
	compact-eco3-equiv-fault

compact-eco3-function: $(COMPACT_ECO3_DESIGN)
	signoff run $(COMPACT_ECO3_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/compact_eco3_function

compact-eco3-coverage: $(COMPACT_ECO3_DESIGN)
	signoff run $(COMPACT_ECO3_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/compact_eco3_coverage

# Power of a layout on the workload: a trial is judged with COMPACT_ECO3_TRIAL=FOLDER, a flow folder of its own.
COMPACT_ECO3_TRIAL ?= $(COMPACT_ECO3_FLOW)

compact-eco3-power:
	signoff run $(COMPACT_ECO3_CONFIG) -D layout=$(COMPACT_ECO3_TRIAL) --only power \
		--out $(COMPACT_ECO3_TRIAL)/power_signoff

# Early sign-off of the layout's global placement, where the scan chains are stitched
compact-eco3-early: compact-eco3-global-place
	signoff run $(COMPACT_ECO3_CONFIG) -D layout=$(COMPACT_ECO3_FLOW) --early $(COMPACT_ECO3_FLOW)/global_place/global_place.def \
		--out $(BUILD)/signoff/compact_eco3_early

# The own equivalence proof of the placed netlist, chains stitched and scan held off, against the patched
# RTL, and the same on a copy with one gate changed, which must end in a difference.
compact-eco3-equiv compact-eco3-equiv-fault: compact-eco3-global-place
	$(MAKE) $(@:compact-eco3-%=%) EQUIV=$(COMPACT_ECO3)/equiv $(compact_eco3_variables)

# The layout's own checks and simulations, each in folders of its own, as release 2.0's
compact_eco3_checks = CHECKS=$(COMPACT_ECO3)/checks CLOCK_DATABASE=$(COMPACT_ECO3_FLOW)/final/final.odb \
	CLOCK_SPEF=$(COMPACT_ECO3_FLOW)/final/$(TOP).spef CELL_DATABASE=$(COMPACT_ECO3_FLOW)/final/final.odb \
	FLOORPLAN_DATABASE=$(COMPACT_ECO3_FLOW)/final/final.odb \
	WORST_PATH_DATABASE=$(COMPACT_ECO3_FLOW)/final/final.odb WORST_PATH_SPEF=$(COMPACT_ECO3_FLOW)/final/$(TOP).spef \
	CONGESTION_DEF=$(COMPACT_ECO3_FLOW)/cts/cts.def SCAN_EXCLUSIONS=$(COMPACT_ECO3_EXCLUSIONS) \
	FLOORPLAN_UTILIZATION_MEASURED="the compact layout's die is set by its area goal, not by the 56% start"
compact_eco3_sims = RTL_FILES="$(COMPACT_ECO3_RTL_FILES)" SIMS=$(COMPACT_ECO3)/sims SCAN_EXCLUSIONS=$(COMPACT_ECO3_EXCLUSIONS) \
	SYNC_NETLIST=$(COMPACT_ECO3_FLOW)/final/$(TOP).v SCAN_NETLIST=$(COMPACT_ECO3_FLOW)/final/$(TOP).v \
	SCAN_RECORD=$(COMPACT_ECO3_FLOW)/global_place/scan_chains.txt SCAN_MUX_FAULT=u_apb_bridge/bridge_request

.PHONY: compact-eco3-checks compact-eco3-sims compact-eco3-sims-run compact-eco3-gate-units compact-eco3-gate-units-fault

compact-eco3-checks:
	$(MAKE) check-floorplan measure-clocks measure-cells crossing-report worst-paths $(compact_eco3_checks)

compact-eco3-sims: $(COMPACT_ECO3_DESIGN)
	$(MAKE) compact-eco3-sims-run

compact-eco3-sims-run:
	$(MAKE) -k sims compact-eco3-walk-edges-run compact-eco3-repairs-run compact-eco2-repairs-miss-run \
		compact-eco3-window-end-run compact-eco3-window-end-miss-run $(compact_eco3_sims)

# The clock gates that synthesis added lie in the gated units alone, as in release 1.3.
compact-eco3-gate-units: compact-eco3-global-place
	@$(call lp_gate_units,$(COMPACT_ECO3_FLOW)/floorplan/scan_swap.txt)

compact-eco3-gate-units-fault: compact-eco3-global-place
	@{ cat $(COMPACT_ECO3_FLOW)/floorplan/scan_swap.txt; echo 'gate u_sequencer/clockgate$$_1'; } > $(COMPACT_ECO3)/gate_record_fault.txt
	@if $(call lp_gate_units,$(COMPACT_ECO3)/gate_record_fault.txt); then echo "FAIL compact-eco3-gate-units-fault: the bad input passed"; exit 1; fi
	@echo "PASS compact-eco3-gate-units-fault: the bad input failed as expected"

# Spare cells on the final DEF, and the check's bad inputs
.PHONY: compact-eco3-spares compact-eco3-spares-fault

compact-eco3-spares compact-eco3-spares-fault: compact-eco3-layout
	$(MAKE) $(@:compact-eco3-%=check-%) SPARE_DEF=$(COMPACT_ECO3_FLOW)/final/final.def SPARE_LIST=$(COMPACT_SPARES) \
		SPARE_CHECKS=$(COMPACT_ECO3)/checks

# Release 2.1's walk edges runs on the repaired RTL, every power-up combination as in release 2.1
COMPACT_ECO3_EDGES := $(BUILD)/compact_eco3_edges
COMPACT_ECO3_EDGES_FILES = $(COMPACT_ECO3_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(WALK_EDGES_BENCH)

.PHONY: compact-eco3-walk-edges compact-eco3-walk-edges-run

compact-eco3-walk-edges: $(COMPACT_ECO3_DESIGN) $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco3-walk-edges-run

compact-eco3-walk-edges-run: $(COMPACT_ECO1_EDGES)/tb/awg_channel_tb.sv $(CELL_COPIES)
	@status=0; for power_up in $(WALK_EDGES_POWER_UPS); do \
		echo "walk_edges: power-up $$power_up from unknowns"; \
		( $(call run_harness,$(COMPACT_ECO3_EDGES)/sims/power_up_$$power_up,awg_channel_tb,$(COMPACT_ECO3_EDGES_FILES),,, \
		+test=walk_edges +walk_power_up=$$power_up,BENCH PASS) ) || status=1; \
		echo "walk_edges: power-up $$power_up from random values"; \
		( $(call run_harness,$(COMPACT_ECO3_EDGES)/sims/power_up_$${power_up}_random,awg_channel_tb,$(COMPACT_ECO3_EDGES_FILES),,, \
		+test=walk_edges +walk_power_up=$$power_up $(call SIMULATE_RANDOM_START,$$((power_up + 1)),$(TOP)),BENCH PASS) ) \
		|| status=1; done; exit $$status

# Release 2.2's repair tests on the patched RTL and bench. Their misses stay release 2.2's bench on
# release 2.1's RTL (compact-eco2-repairs-miss).
.PHONY: compact-eco3-repairs compact-eco3-repairs-run

compact-eco3-repairs: $(COMPACT_ECO3_DESIGN)
	$(MAKE) compact-eco3-repairs-run

compact-eco3-repairs-run:
	$(MAKE) compact-eco2-repairs-run COMPACT_ECO2_RTL_FILES="$(COMPACT_ECO3_RTL_FILES)" \
		COMPACT_ECO2_BENCH="$(COMPACT_ECO3_BENCH)" COMPACT_ECO2_REPAIRS=$(COMPACT_ECO3)/sims/repairs

# The window end test and its miss on release 2.2's RTL
include eco/window_discard_tests.mk

# The whole sign-off of the layout; only its closing line SIGNOFF PASS passes.
compact_eco3_signoff_full = signoff run $(COMPACT_ECO3_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/compact_eco3_full 2>&1 | \
	tee $(BUILD)/signoff/compact_eco3_full.log && tail -n 1 $(BUILD)/signoff/compact_eco3_full.log | grep -q '^SIGNOFF PASS'

# CI: the layout's flow through global placement with the gate-unit, floorplan and scan checks and the
# equivalence proof, the window end test and release 2.2's repair tests with their misses, and release
# 2.1's walk edges runs; its lock, design and bench and its early sign-off run in the lanes of make ci
.PHONY: compact-eco3-ci

compact-eco3-ci: compact-eco3-global-place
	$(MAKE) compact-eco3-gate-units compact-eco3-gate-units-fault
	$(MAKE) check-floorplan $(compact_eco3_checks) FLOORPLAN_DATABASE=$(COMPACT_ECO3_FLOW)/global_place/global_place.odb
	$(MAKE) compact-eco3-equiv
	$(MAKE) compact-eco3-window-end compact-eco3-window-end-miss
	$(MAKE) compact-eco3-repairs compact-eco2-repairs-miss compact-eco3-walk-edges

# Delay from rst_n to trig_ready on the final layout at SS and FF, for the integration notes
COMPACT_ECO3_RESET_PATHS := $(foreach corner,ss ff,$(COMPACT_ECO3)/checks/reset_path/$(corner)/result.txt)

.PHONY: compact-eco3-reset-path

compact-eco3-reset-path: $(COMPACT_ECO3_RESET_PATHS)
	@cat $^ | tee $(COMPACT_ECO3)/checks/reset_path.txt

$(COMPACT_ECO3)/checks/reset_path/%/result.txt: $(COMPACT_ECO3_FLOW)/final/final.odb scripts/reset_output_delay.tcl scripts/corner.tcl
	@export CHECK_CORNER=$* CHECK_DATABASE=$(abspath $(COMPACT_ECO3_FLOW)/final/final.odb) CHECK_SDC=$(abspath $(SDC_FUNC)) \
		CHECK_SPEF=$(abspath $(COMPACT_ECO3_FLOW)/final/$(TOP).spef) CHECK_RESULT=$(abspath $@) && \
	$(call run_check,scripts/reset_output_delay.tcl,$(dir $@),$@)
