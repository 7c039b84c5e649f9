# The compact derivative: release 1.3's design (release 1.1's RTL with lp/'s patches and its clock gates)
# laid out at 1.125 GHz in a die a fifth smaller, with 1.x's ports in their order along each edge and
# spare cells for a metal-only change. Everything is built under build/compact, with the release's stage
# rules and constraints, the settings in compact/settings.tcl and the repair stage on the routed database
# (flow/eco_repair.tcl). The Makefile includes this file after lp/lp.mk.

COMPACT := $(BUILD)/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_SPARES := compact/spare_cells.txt
COMPACT_STAMP_EXTRA := $(COMPACT_SETTINGS) compact/macros.tcl compact/spare_cells.tcl $(COMPACT_SPARES)
COMPACT_EXCLUSIONS := compact/scan_exclusions.txt

# The layout takes the low-power layout's synthesis netlist, so its RTL and gating setting, unchanged.
compact_variables = FLOW=$(COMPACT_FLOW) SYNTH_FROM=$(LP_FLOW)/synth ROUTE_ECO=1 ROUTE_HOLD_ECO=1 FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS)) \
	STAMP_EXTRA="$(COMPACT_STAMP_EXTRA)" SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	SCAN_EXCLUSIONS=$(COMPACT_EXCLUSIONS) SCAN_MUX_FAULT=u_apb_bridge/bridge_request \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')"

.PHONY: compact-synth compact-floorplan compact-global-place compact-place compact-cts compact-route compact-layout

compact-synth: $(LP_DESIGN)
	$(MAKE) lp-synth
	$(MAKE) synth $(compact_variables)

compact-floorplan: compact-synth
	$(MAKE) floorplan $(compact_variables)

compact-global-place: compact-synth
	$(MAKE) global_place $(compact_variables)

compact-place: compact-synth
	$(MAKE) place $(compact_variables)

compact-cts: compact-synth
	$(MAKE) cts $(compact_variables)

compact-route: compact-synth
	$(MAKE) route $(compact_variables)

compact-layout: compact-synth
	$(MAKE) synth cts route final gds $(compact_variables)

# Hand-off views of the layout, made and checked by the release's own rules
COMPACT_HANDOFF := $(COMPACT)/handoff

.PHONY: compact-handoff compact-handoff-fault compact-crossing-report-doc compact-layout-picture

compact-handoff: compact-layout
	$(MAKE) handoff HANDOFF=$(COMPACT_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_FLOW)/final HANDOFF_TARGET=compact-handoff \
		$(compact_variables)

compact-handoff-fault: compact-handoff
	$(MAKE) handoff-fault HANDOFF=$(COMPACT_HANDOFF) HANDOFF_LAYOUT=$(COMPACT_FLOW)/final \
		HANDOFF_TARGET=compact-handoff $(compact_variables)

# The documented copy of the layout's crossing report is its hand-off report, renewed only here.
compact-crossing-report-doc:
	test -s $(COMPACT_HANDOFF)/crossing_report.rst || { echo "run make compact-handoff first"; exit 1; }
	cp $(COMPACT_HANDOFF)/crossing_report.rst doc/crossing_report_compact.rst

# Picture of the final layout, drawn as release 1.0's is, from the GDS of make compact-layout
compact-layout-picture: runs/compact-layout.png

runs/compact-layout.png: $(COMPACT_FLOW)/final/$(TOP).gds flow/layout_picture.py
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(COMPACT)/layout_picture.log)
	@cat $(COMPACT)/layout_picture.log

# Lock, design and bench of the layout's RTL, which is release 1.3's; its coverage and mutants are those
# of make lp-function.
compact-function: $(LP_DESIGN)
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/compact_function

# Power of a layout on the workload: a trial is judged with COMPACT_TRIAL=FOLDER, a flow folder of its own.
COMPACT_TRIAL ?= $(COMPACT_FLOW)

.PHONY: compact-function compact-power compact-early compact-equiv compact-equiv-fault

compact-power:
	signoff run $(COMPACT_CONFIG) -D layout=$(COMPACT_TRIAL) --only power \
		--out $(COMPACT_TRIAL)/power_signoff

# Early sign-off of the layout's global placement, where the scan chains are stitched
compact-early: compact-global-place
	signoff run $(COMPACT_CONFIG) -D layout=$(COMPACT_FLOW) --early $(COMPACT_FLOW)/global_place/global_place.def \
		--out $(BUILD)/signoff/compact_early

# The own equivalence proof of the placed netlist, chains stitched and scan held off, against the RTL
# that the layout takes, and the same on a copy with one gate changed, which must end in a difference.
compact-equiv compact-equiv-fault: compact-global-place
	$(MAKE) $(@:compact-%=%) EQUIV=$(COMPACT)/equiv $(compact_variables)

# The layout's own checks and simulations, each in folders of its own. The outline is the compact one,
# whose utilization is measured and recorded rather than held to the 56% start. The floorplan and scan
# check reads the final database, where the spare cells stand; CI runs it on the global placement.
compact_checks = CHECKS=$(COMPACT)/checks CLOCK_DATABASE=$(COMPACT_FLOW)/final/final.odb \
	CLOCK_SPEF=$(COMPACT_FLOW)/final/$(TOP).spef CELL_DATABASE=$(COMPACT_FLOW)/final/final.odb \
	FLOORPLAN_DATABASE=$(COMPACT_FLOW)/final/final.odb \
	WORST_PATH_DATABASE=$(COMPACT_FLOW)/final/final.odb WORST_PATH_SPEF=$(COMPACT_FLOW)/final/$(TOP).spef \
	CONGESTION_DEF=$(COMPACT_FLOW)/cts/cts.def SCAN_EXCLUSIONS=$(COMPACT_EXCLUSIONS) \
	FLOORPLAN_UTILIZATION_MEASURED="the compact layout's die is set by its area goal, not by the 56% start"
compact_sims = RTL_FILES="$(LP_RTL_FILES)" SIMS=$(COMPACT)/sims SCAN_EXCLUSIONS=$(COMPACT_EXCLUSIONS) SYNC_NETLIST=$(COMPACT_FLOW)/final/$(TOP).v \
	SCAN_NETLIST=$(COMPACT_FLOW)/final/$(TOP).v SCAN_RECORD=$(COMPACT_FLOW)/global_place/scan_chains.txt \
	SCAN_MUX_FAULT=u_apb_bridge/bridge_request

.PHONY: compact-checks compact-sims compact-sims-run compact-gate-units compact-gate-units-fault

compact-checks:
	$(MAKE) check-floorplan measure-clocks measure-cells crossing-report worst-paths $(compact_checks)

compact-sims: $(LP_DESIGN)
	$(MAKE) compact-sims-run

compact-sims-run:
	$(MAKE) -k sims $(compact_sims)

# The clock gates that synthesis added lie in the gated units alone, as in release 1.3.
compact-gate-units: compact-global-place
	@$(call lp_gate_units,$(COMPACT_FLOW)/floorplan/scan_swap.txt)

compact-gate-units-fault: compact-global-place
	@{ cat $(COMPACT_FLOW)/floorplan/scan_swap.txt; echo 'gate u_sequencer/clockgate$$_1'; } > $(COMPACT)/gate_record_fault.txt
	@if $(call lp_gate_units,$(COMPACT)/gate_record_fault.txt); then echo "FAIL compact-gate-units-fault: the bad input passed"; exit 1; fi
	@echo "PASS compact-gate-units-fault: the bad input failed as expected"

# Spare cells on the final DEF, and the check's bad inputs
.PHONY: compact-spares compact-spares-fault

compact-spares compact-spares-fault: compact-layout
	$(MAKE) $(@:compact-%=check-%) SPARE_DEF=$(COMPACT_FLOW)/final/final.def SPARE_LIST=$(COMPACT_SPARES) \
		SPARE_CHECKS=$(COMPACT)/checks

# The whole sign-off of the layout; only its closing line SIGNOFF PASS passes.
compact_signoff_full = signoff run $(COMPACT_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/compact_full 2>&1 | \
	tee $(BUILD)/signoff/compact_full.log && tail -n 1 $(BUILD)/signoff/compact_full.log | grep -q '^SIGNOFF PASS'

# CI: the layout's flow through global placement with the gate-unit, floorplan and scan checks and the
# equivalence proof; its lock, design and bench and its early sign-off run in the lanes of make ci
.PHONY: compact-ci

compact-ci: compact-global-place
	$(MAKE) compact-gate-units compact-gate-units-fault
	$(MAKE) check-floorplan $(compact_checks) FLOORPLAN_DATABASE=$(COMPACT_FLOW)/global_place/global_place.odb
	$(MAKE) compact-equiv
