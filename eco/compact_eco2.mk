# Release 2.2: five functional repairs of release 2.1, laid out anew in release 2.0's compact floorplan.
# The RTL patch applies to a copy of release 2.1's patched RTL and the bench patch to a copy of its bench,
# both under build/compact_eco2, and the layout runs the compact derivative's stages and settings on a
# synthesis of the patched RTL. The Makefile includes this file after eco/compact_eco1.mk.

COMPACT_ECO2 := $(BUILD)/compact_eco2
COMPACT_ECO2_FLOW := $(COMPACT_ECO2)/flow
COMPACT_ECO2_CONFIG := signoff/$(TOP)_compact_eco2.toml
COMPACT_ECO2_DESIGN := $(COMPACT_ECO2)/design.json
COMPACT_ECO2_PATCHES := eco/functional_repairs.patch $(wildcard eco/functional_repairs_bench.patch)
COMPACT_ECO2_EXCLUSIONS := $(COMPACT_EXCLUSIONS)

# The patched copy is made again whenever release 2.1's sources or bench or a patch change. The patch adds
# one file, which design.json lists beside the release synchronizer. The sign-off bench takes at most 12
# runs, so the repairs' tests run inside its resets, registers and entry runs, and its coverage, mutants
# and netlist runs take them too.

$(COMPACT_ECO2)/source.sha256: FORCE | $(COMPACT_ECO1_DESIGN)
	$(call content_stamp,$(COMPACT_ECO1_DESIGN) $(COMPACT_ECO1_RTL_FILES) $(wildcard $(COMPACT_ECO1)/tb/*.sv) \
		$(COMPACT_ECO2_PATCHES))

$(COMPACT_ECO2_DESIGN): $(COMPACT_ECO2)/source.sha256
	rm -rf $(COMPACT_ECO2)/rtl $(COMPACT_ECO2)/tb $@
	cp -r $(COMPACT_ECO1)/rtl $(COMPACT_ECO2)/rtl
	cp -r $(COMPACT_ECO1)/tb $(COMPACT_ECO2)/tb
	cd $(COMPACT_ECO2) && for patch in $(abspath $(COMPACT_ECO2_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|build/compact_eco1/rtl/|build/compact_eco2/rtl/|' -e 's|build/compact_eco1/tb/|build/compact_eco2/tb/|' \
		-e 's|^\( *\)"build/compact_eco2/rtl/release_synchronizer.sv",|\1"build/compact_eco2/rtl/release_retime.sv",\n&|' \
		$(COMPACT_ECO1_DESIGN) > $@
	grep -q '"build/compact_eco2/rtl/release_retime.sv"' $@

COMPACT_ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO2_DESIGN)"))["files"]))' 2>/dev/null)
COMPACT_ECO2_BENCH = $(COMPACT_ECO2)/tb/apb_requester.sv $(COMPACT_ECO2)/tb/awg_channel_tb.sv

.PHONY: compact-eco2-source

compact-eco2-source: $(COMPACT_ECO2_DESIGN)

# The layout: release 2.0's stages, settings, spare cells and repair and hold stages on the patched RTL's
# synthesis, with release 1.3's script and gating setting. Every pin is copied from release 2.0's
# floorplan, since the pin placer's choice inside a group's share of an edge follows the netlist.
COMPACT_ECO2_RELEASED_PINS := $(COMPACT_FLOW)/floorplan/floorplan.def

compact_eco2_variables = FLOW=$(COMPACT_ECO2_FLOW) ROUTE_ECO=1 ROUTE_HOLD_ECO=1 FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS)) \
	FLOW_RELEASED_PINS=$(abspath $(COMPACT_ECO2_RELEASED_PINS)) \
	STAMP_EXTRA="$(COMPACT_STAMP_EXTRA) $(COMPACT_ECO2_RELEASED_PINS)" SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	SCAN_EXCLUSIONS=$(COMPACT_ECO2_EXCLUSIONS) SCAN_MUX_FAULT=u_apb_bridge/bridge_request \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO2_DESIGN)"))["files"]))')"

.PHONY: compact-eco2-synth compact-eco2-floorplan compact-eco2-global-place compact-eco2-place compact-eco2-cts \
	compact-eco2-route compact-eco2-layout

compact-eco2-synth: $(COMPACT_ECO2_DESIGN)
	$(MAKE) compact-floorplan
	$(MAKE) synth $(compact_eco2_variables)

compact-eco2-floorplan: compact-eco2-synth
	$(MAKE) floorplan $(compact_eco2_variables)

compact-eco2-global-place: compact-eco2-synth
	$(MAKE) global_place $(compact_eco2_variables)

compact-eco2-place: compact-eco2-synth
	$(MAKE) place $(compact_eco2_variables)

compact-eco2-cts: compact-eco2-synth
	$(MAKE) cts $(compact_eco2_variables)

compact-eco2-route: compact-eco2-synth
	$(MAKE) route $(compact_eco2_variables)

# Release 2.0's layout is the frozen check's start, so it is built first, in a make of its own.
compact-eco2-layout: compact-eco2-synth
	$(MAKE) compact-layout
	$(MAKE) synth cts route final gds $(compact_eco2_variables)

# Hand-off views of the layout, made and checked by the release's own rules
COMPACT_ECO2_HANDOFF := $(COMPACT_ECO2)/handoff

.PHONY: compact-eco2-handoff compact-eco2-handoff-fault compact-eco2-crossing-report-doc compact-eco2-layout-picture

compact-eco2-handoff: compact-eco2-layout
	$(MAKE) handoff HANDOFF=$(COMPACT_ECO2_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_ECO2_FLOW)/final HANDOFF_TARGET=compact-eco2-handoff \
		$(compact_eco2_variables)

compact-eco2-handoff-fault: compact-eco2-handoff
	$(MAKE) handoff-fault HANDOFF=$(COMPACT_ECO2_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_ECO2_FLOW)/final \
		HANDOFF_TARGET=compact-eco2-handoff $(compact_eco2_variables)

# The documented copy of the layout's crossing report is its hand-off report, renewed only here.
compact-eco2-crossing-report-doc:
	test -s $(COMPACT_ECO2_HANDOFF)/crossing_report.rst || { echo "run make compact-eco2-handoff first"; exit 1; }
	cp $(COMPACT_ECO2_HANDOFF)/crossing_report.rst doc/crossing_report_compact_eco2.rst

# Picture of the final layout, drawn as release 2.0's is
compact-eco2-layout-picture: runs/compact-eco2-layout.png

runs/compact-eco2-layout.png: $(COMPACT_ECO2_FLOW)/final/$(TOP).gds flow/layout_picture.py
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(COMPACT_ECO2)/layout_picture.log)
	@cat $(COMPACT_ECO2)/layout_picture.log

# Lock, design and bench of the patched RTL and bench, and apart from them, since their builds need too
# much memory beside CI's other function runs, its coverage and mutants
.PHONY: compact-eco2-function compact-eco2-coverage compact-eco2-power compact-eco2-early compact-eco2-equiv \
	compact-eco2-equiv-fault

compact-eco2-function: $(COMPACT_ECO2_DESIGN)
	signoff run $(COMPACT_ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/compact_eco2_function

compact-eco2-coverage: $(COMPACT_ECO2_DESIGN)
	signoff run $(COMPACT_ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/compact_eco2_coverage

# Power of a layout on the workload: a trial is judged with COMPACT_ECO2_TRIAL=FOLDER, a flow folder of its own.
COMPACT_ECO2_TRIAL ?= $(COMPACT_ECO2_FLOW)

compact-eco2-power:
	signoff run $(COMPACT_ECO2_CONFIG) -D layout=$(COMPACT_ECO2_TRIAL) --only power \
		--out $(COMPACT_ECO2_TRIAL)/power_signoff

# Early sign-off of the layout's global placement, where the scan chains are stitched
compact-eco2-early: compact-eco2-global-place
	signoff run $(COMPACT_ECO2_CONFIG) -D layout=$(COMPACT_ECO2_FLOW) --early $(COMPACT_ECO2_FLOW)/global_place/global_place.def \
		--out $(BUILD)/signoff/compact_eco2_early

# The own equivalence proof of the placed netlist, chains stitched and scan held off, against the patched
# RTL, and the same on a copy with one gate changed, which must end in a difference.
compact-eco2-equiv compact-eco2-equiv-fault: compact-eco2-global-place
	$(MAKE) $(@:compact-eco2-%=%) EQUIV=$(COMPACT_ECO2)/equiv $(compact_eco2_variables)

# The layout's own checks and simulations, each in folders of its own, as release 2.0's
compact_eco2_checks = CHECKS=$(COMPACT_ECO2)/checks CLOCK_DATABASE=$(COMPACT_ECO2_FLOW)/final/final.odb \
	CLOCK_SPEF=$(COMPACT_ECO2_FLOW)/final/$(TOP).spef CELL_DATABASE=$(COMPACT_ECO2_FLOW)/final/final.odb \
	FLOORPLAN_DATABASE=$(COMPACT_ECO2_FLOW)/final/final.odb \
	WORST_PATH_DATABASE=$(COMPACT_ECO2_FLOW)/final/final.odb WORST_PATH_SPEF=$(COMPACT_ECO2_FLOW)/final/$(TOP).spef \
	CONGESTION_DEF=$(COMPACT_ECO2_FLOW)/cts/cts.def SCAN_EXCLUSIONS=$(COMPACT_ECO2_EXCLUSIONS) \
	FLOORPLAN_UTILIZATION_MEASURED="the compact layout's die is set by its area goal, not by the 56% start"
compact_eco2_sims = RTL_FILES="$(COMPACT_ECO2_RTL_FILES)" SIMS=$(COMPACT_ECO2)/sims SCAN_EXCLUSIONS=$(COMPACT_ECO2_EXCLUSIONS) \
	SYNC_NETLIST=$(COMPACT_ECO2_FLOW)/final/$(TOP).v SCAN_NETLIST=$(COMPACT_ECO2_FLOW)/final/$(TOP).v \
	SCAN_RECORD=$(COMPACT_ECO2_FLOW)/global_place/scan_chains.txt SCAN_MUX_FAULT=u_apb_bridge/bridge_request

.PHONY: compact-eco2-checks compact-eco2-sims compact-eco2-sims-run compact-eco2-gate-units compact-eco2-gate-units-fault

compact-eco2-checks:
	$(MAKE) check-floorplan measure-clocks measure-cells crossing-report worst-paths $(compact_eco2_checks)

compact-eco2-sims: $(COMPACT_ECO2_DESIGN)
	$(MAKE) compact-eco2-sims-run

compact-eco2-sims-run:
	$(MAKE) -k sims compact-eco2-walk-edges-run compact-eco2-repairs-run compact-eco2-repairs-miss-run $(compact_eco2_sims)

# The clock gates that synthesis added lie in the gated units alone, as in release 1.3.
compact-eco2-gate-units: compact-eco2-global-place
	@$(call lp_gate_units,$(COMPACT_ECO2_FLOW)/floorplan/scan_swap.txt)

compact-eco2-gate-units-fault: compact-eco2-global-place
	@{ cat $(COMPACT_ECO2_FLOW)/floorplan/scan_swap.txt; echo 'gate u_sequencer/clockgate$$_1'; } > $(COMPACT_ECO2)/gate_record_fault.txt
	@if $(call lp_gate_units,$(COMPACT_ECO2)/gate_record_fault.txt); then echo "FAIL compact-eco2-gate-units-fault: the bad input passed"; exit 1; fi
	@echo "PASS compact-eco2-gate-units-fault: the bad input failed as expected"

# Spare cells on the final DEF, and the check's bad inputs
.PHONY: compact-eco2-spares compact-eco2-spares-fault

compact-eco2-spares compact-eco2-spares-fault: compact-eco2-layout
	$(MAKE) $(@:compact-eco2-%=check-%) SPARE_DEF=$(COMPACT_ECO2_FLOW)/final/final.def SPARE_LIST=$(COMPACT_SPARES) \
		SPARE_CHECKS=$(COMPACT_ECO2)/checks

# Release 2.1's walk edges runs on the repaired RTL, every power-up combination as in release 2.1
COMPACT_ECO2_EDGES := $(BUILD)/compact_eco2_edges
COMPACT_ECO2_EDGES_FILES = $(COMPACT_ECO2_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(WALK_EDGES_BENCH)

.PHONY: compact-eco2-walk-edges compact-eco2-walk-edges-run

compact-eco2-walk-edges: $(COMPACT_ECO2_DESIGN) $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco2-walk-edges-run

compact-eco2-walk-edges-run: $(COMPACT_ECO1_EDGES)/tb/awg_channel_tb.sv $(CELL_COPIES)
	@status=0; for power_up in $(WALK_EDGES_POWER_UPS); do \
		echo "walk_edges: power-up $$power_up from unknowns"; \
		( $(call run_harness,$(COMPACT_ECO2_EDGES)/sims/power_up_$$power_up,awg_channel_tb,$(COMPACT_ECO2_EDGES_FILES),,, \
		+test=walk_edges +walk_power_up=$$power_up,BENCH PASS) ) || status=1; \
		echo "walk_edges: power-up $$power_up from random values"; \
		( $(call run_harness,$(COMPACT_ECO2_EDGES)/sims/power_up_$${power_up}_random,awg_channel_tb,$(COMPACT_ECO2_EDGES_FILES),,, \
		+test=walk_edges +walk_power_up=$$power_up $(call SIMULATE_RANDOM_START,$$((power_up + 1)),$(TOP)),BENCH PASS) ) \
		|| status=1; done; exit $$status

# The repairs' own tests and their misses on release 2.1's RTL
include eco/functional_repairs_tests.mk

# The whole sign-off of the layout; only its closing line SIGNOFF PASS passes.
compact_eco2_signoff_full = signoff run $(COMPACT_ECO2_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/compact_eco2_full 2>&1 | \
	tee $(BUILD)/signoff/compact_eco2_full.log && tail -n 1 $(BUILD)/signoff/compact_eco2_full.log | grep -q '^SIGNOFF PASS'

# CI: the layout's flow through global placement with the gate-unit, floorplan and scan checks and the
# equivalence proof, the repairs' tests with their misses and release 2.1's walk edges runs; its lock,
# design and bench and its early sign-off run in the lanes of make ci
.PHONY: compact-eco2-ci

compact-eco2-ci: compact-eco2-global-place
	$(MAKE) compact-eco2-gate-units compact-eco2-gate-units-fault
	$(MAKE) check-floorplan $(compact_eco2_checks) FLOORPLAN_DATABASE=$(COMPACT_ECO2_FLOW)/global_place/global_place.odb
	$(MAKE) compact-eco2-equiv
	$(MAKE) compact-eco2-repairs compact-eco2-repairs-miss compact-eco2-walk-edges

# Delay from rst_n to trig_ready on the final layout at SS and FF, for the integration notes
COMPACT_ECO2_RESET_PATHS := $(foreach corner,ss ff,$(COMPACT_ECO2)/checks/reset_path/$(corner)/result.txt)

.PHONY: compact-eco2-reset-path

compact-eco2-reset-path: $(COMPACT_ECO2_RESET_PATHS)
	@cat $^ | tee $(COMPACT_ECO2)/checks/reset_path.txt

$(COMPACT_ECO2)/checks/reset_path/%/result.txt: $(COMPACT_ECO2_FLOW)/final/final.odb scripts/reset_output_delay.tcl scripts/corner.tcl
	@export CHECK_CORNER=$* CHECK_DATABASE=$(abspath $(COMPACT_ECO2_FLOW)/final/final.odb) CHECK_SDC=$(abspath $(SDC_FUNC)) \
		CHECK_SPEF=$(abspath $(COMPACT_ECO2_FLOW)/final/$(TOP).spef) CHECK_RESULT=$(abspath $@) && \
	$(call run_check,scripts/reset_output_delay.tcl,$(dir $@),$@)
