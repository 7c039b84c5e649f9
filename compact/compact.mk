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

# The layout takes the low-power layout's RTL and gating setting unchanged.
compact_variables = FLOW=$(COMPACT_FLOW) ROUTE_ECO=1 FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS)) \
	STAMP_EXTRA="$(COMPACT_STAMP_EXTRA)" SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	SCAN_EXCLUSIONS=$(COMPACT_EXCLUSIONS) SCAN_MUX_FAULT=u_apb_bridge/bridge_request \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')"

.PHONY: compact-synth compact-floorplan compact-global-place compact-place compact-cts compact-route compact-layout

compact-synth: $(LP_DESIGN)
	$(MAKE) synth $(compact_variables)

compact-floorplan: $(LP_DESIGN)
	$(MAKE) floorplan $(compact_variables)

compact-global-place: $(LP_DESIGN)
	$(MAKE) global_place $(compact_variables)

compact-place: $(LP_DESIGN)
	$(MAKE) place $(compact_variables)

compact-cts: $(LP_DESIGN)
	$(MAKE) cts $(compact_variables)

compact-route: $(LP_DESIGN)
	$(MAKE) route $(compact_variables)

compact-layout: $(LP_DESIGN)
	$(MAKE) synth cts route final gds $(compact_variables)
