# The low-power layout: release 1.1's RTL and bench laid out anew at 1.125 GHz in release 1.0's outline
# and pins, with clock gates on the datapath's register enables. Everything is built under build/lp, with
# the release's stage rules and constraints, the settings in lp/settings.tcl, and an electrical repair
# stage on the routed database (flow/eco_repair.tcl) ahead of the final stage. The Makefile includes
# this file after fast/fast.mk.

LP := $(BUILD)/lp
LP_FLOW := $(LP)/flow
LP_DESIGN := $(LP)/design.json
LP_CONFIG := signoff/$(TOP)_lp.toml
LP_PATCHES := $(wildcard lp/*.patch)
LP_SETTINGS := lp/settings.tcl
LP_RELEASED_PINS := $(BUILD)/flow/floorplan/floorplan.def
LP_STAMP_EXTRA := $(LP_SETTINGS) $(LP_RELEASED_PINS)

# Clock gates on register enables: the gate cell, the fewest register bits behind one gate and the units
# whose registers get gates, as the plan chooses them from the power report
LP_GATED_UNITS := u_iq_corrector u_complex_mixer
LP_CLOCK_GATING := ICGx1_ASAP7_75t_SL 32 $(LP_GATED_UNITS)

# The layout's design.json is the ECO's, with any patch of lp/ applied to its copy of the RTL.
$(LP)/source.sha256: FORCE | $(ECO1_DESIGN)
	$(call content_stamp,$(ECO1_DESIGN) $(ECO1_RTL_FILES) $(LP_PATCHES))

$(LP_DESIGN): $(LP)/source.sha256
	rm -rf $(LP)/rtl $@
	cp -r $(ECO1)/rtl $(LP)/rtl
	sed 's|build/eco1/rtl/|build/lp/rtl/|' $(ECO1_DESIGN) > $@
	cd $(LP) && for patch in $(abspath $(LP_PATCHES)); do patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done

LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))' 2>/dev/null)

# Variables of a make of the layout. The RTL list is read from its design.json, which a clean build
# makes only after this file was read, so every target below runs its work in a make of its own. Make
# puts these into the environment of every step, which may run in another folder, so the files that the
# steps read are named by their full paths.
lp_variables = FLOW=$(LP_FLOW) ROUTE_ECO=1 FLOW_SETTINGS=$(abspath $(LP_SETTINGS)) FLOW_RELEASED_PINS=$(abspath $(LP_RELEASED_PINS)) \
	STAMP_EXTRA="$(LP_STAMP_EXTRA)" SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	SCAN_EXCLUSIONS=fast/scan_exclusions.txt SCAN_MUX_FAULT=u_apb_bridge/bridge_request \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')"

.PHONY: lp-source lp-layout lp-synth lp-global-place lp-place lp-cts lp-route lp-handoff lp-function

lp-source: $(LP_DESIGN)

# Every layout starts from release 1.0's floorplan, whose pins it keeps.
lp-synth lp-global-place lp-place lp-cts lp-route lp-layout: $(LP_RELEASED_PINS:.def=.odb)

lp-synth: $(LP_DESIGN)
	$(MAKE) synth $(lp_variables)

lp-global-place: $(LP_DESIGN)
	$(MAKE) global_place $(lp_variables)

lp-place: $(LP_DESIGN)
	$(MAKE) place $(lp_variables)

lp-cts: $(LP_DESIGN)
	$(MAKE) cts $(lp_variables)

lp-route: $(LP_DESIGN)
	$(MAKE) route $(lp_variables)

lp-layout: $(LP_DESIGN)
	$(MAKE) synth cts route final gds $(lp_variables)

# Hand-off views of the layout, made and checked by the release's own rules
LP_HANDOFF := $(LP)/handoff

.PHONY: lp-handoff lp-handoff-fault lp-crossing-report-doc lp-layout-picture

lp-handoff: lp-layout
	$(MAKE) handoff HANDOFF=$(LP_HANDOFF) HANDOFF_LAYOUT=$(LP_FLOW)/final HANDOFF_TARGET=lp-handoff $(lp_variables)

lp-handoff-fault: lp-handoff
	$(MAKE) handoff-fault HANDOFF=$(LP_HANDOFF) HANDOFF_LAYOUT=$(LP_FLOW)/final HANDOFF_TARGET=lp-handoff \
		$(lp_variables)

# The documented copy of the layout's crossing report is its hand-off report, renewed only here.
lp-crossing-report-doc:
	test -s $(LP_HANDOFF)/crossing_report.rst || { echo "run make lp-handoff first"; exit 1; }
	cp $(LP_HANDOFF)/crossing_report.rst doc/crossing_report_lp.rst

# Picture of the final layout, drawn as release 1.0's is, from the GDS of make lp-layout
lp-layout-picture: runs/lp-layout.png

runs/lp-layout.png: $(LP_FLOW)/final/$(TOP).gds flow/layout_picture.py
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(LP)/layout_picture.log)
	@cat $(LP)/layout_picture.log

# Lock, design and bench of the layout, with coverage and mutants, since its RTL carries lp/'s patches
lp-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lp_function

# Power of a layout on the workload: a trial is judged with LP_TRIAL=FOLDER, a flow folder of its own.
LP_TRIAL ?= $(LP_FLOW)

.PHONY: lp-power

lp-power:
	signoff run $(LP_CONFIG) -D layout=$(LP_TRIAL) --only power --out $(LP_TRIAL)/power_signoff

# Early sign-off of the layout's global placement, where the scan chains are stitched
.PHONY: lp-early

lp-early: lp-global-place
	signoff run $(LP_CONFIG) -D layout=$(LP_FLOW) --early $(LP_FLOW)/global_place/global_place.def \
		--out $(BUILD)/signoff/lp_early

# The own equivalence proof of the placed netlist, chains stitched and scan held off, against the RTL
# that the layout takes (release 1.1's with lp/'s patches), and the same on a copy with one gate
# changed, which must end in a difference. Both work under build/lp/equiv.
.PHONY: lp-equiv lp-equiv-fault

lp-equiv lp-equiv-fault: lp-global-place
	$(MAKE) $(@:lp-%=%) EQUIV=$(LP)/equiv $(lp_variables)

# The layout's own checks and simulations, each in folders of its own. The outline is release 1.0's,
# so the utilization is measured and recorded rather than held to the 56% start.
lp_checks = CHECKS=$(LP)/checks CLOCK_DATABASE=$(LP_FLOW)/final/final.odb CLOCK_SPEF=$(LP_FLOW)/final/$(TOP).spef \
	CELL_DATABASE=$(LP_FLOW)/final/final.odb FLOORPLAN_DATABASE=$(LP_FLOW)/global_place/global_place.odb \
	WORST_PATH_DATABASE=$(LP_FLOW)/final/final.odb WORST_PATH_SPEF=$(LP_FLOW)/final/$(TOP).spef \
	CONGESTION_DEF=$(LP_FLOW)/cts/cts.def SCAN_EXCLUSIONS=fast/scan_exclusions.txt \
	FLOORPLAN_UTILIZATION_MEASURED="the low-power layout keeps release 1.0's die"
lp_sims = RTL_FILES="$(LP_RTL_FILES)" SIMS=$(LP)/sims SYNC_NETLIST=$(LP_FLOW)/final/$(TOP).v \
	SCAN_NETLIST=$(LP_FLOW)/final/$(TOP).v SCAN_RECORD=$(LP_FLOW)/global_place/scan_chains.txt \
	SCAN_MUX_FAULT=u_apb_bridge/bridge_request

.PHONY: lp-checks lp-sims lp-sims-run

lp-checks:
	$(MAKE) check-floorplan measure-clocks measure-cells crossing-report worst-paths $(lp_checks)

# The simulations take the layout's RTL, whose file list a clean build makes only after this file was read.
lp-sims: $(LP_DESIGN)
	$(MAKE) lp-sims-run

lp-sims-run:
	$(MAKE) -k sims $(lp_sims)

# The whole sign-off of the layout; only its closing line SIGNOFF PASS passes.
lp_signoff_full = signoff run $(LP_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/lp_full 2>&1 | \
	tee $(BUILD)/signoff/lp_full.log && tail -n 1 $(BUILD)/signoff/lp_full.log | grep -q '^SIGNOFF PASS'

# The clock gates that synthesis added must lie in the gated units alone; the floorplan stage lists each
# gate whose test enable it connected. The bad input adds a gate in the sequencer to a copy of the list.
LP_GATE_RECORD = $(LP_FLOW)/floorplan/scan_swap.txt

define lp_gate_units
awk -v units="$(LP_GATED_UNITS)" 'BEGIN { split(units, list, " "); for (i in list) known[list[i]] = 1 } \
	$$1 == "gate" { gates++; name = $$2; gsub(/\\/, "", name); split(name, path, "/"); \
	if (!(path[1] in known)) { print "FAIL gate outside the gated units: " name; bad++ } } \
	END { if (!gates) { print "FAIL no clock gate in " FILENAME; exit 1 } if (bad) exit 1; print "PASS " gates " clock gates, all in: " units }' $(1)
endef

.PHONY: lp-gate-units lp-gate-units-fault

lp-gate-units: lp-global-place
	@$(call lp_gate_units,$(LP_GATE_RECORD))

lp-gate-units-fault: lp-global-place
	@{ cat $(LP_GATE_RECORD); echo 'gate u_sequencer/clockgate$$_1'; } > $(LP)/gate_record_fault.txt
	@if $(call lp_gate_units,$(LP)/gate_record_fault.txt); then echo "FAIL lp-gate-units-fault: the bad input passed"; exit 1; fi
	@echo "PASS lp-gate-units-fault: the bad input failed as expected"
