# The 1.25 GHz speed grade: release 1.1's RTL and bench laid out anew for a 0.8 ns clk_dac, in release
# 1.0's outline and pins. Everything is built under build/fast, with the release's stage rules and the
# grade's constraints and settings. The Makefile includes this file after eco/eco1.mk.

FAST := $(BUILD)/fast
FAST_FLOW := $(FAST)/flow
FAST_DESIGN := $(FAST)/design.json
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_PATCHES := fast/design.patch
FAST_SDC_FUNC := constraints/$(TOP)_fast_func.sdc
FAST_SDC_SHIFT := constraints/$(TOP)_fast_shift.sdc
FAST_SETTINGS := fast/settings.tcl
FAST_RELEASED_PINS := $(BUILD)/flow/floorplan/floorplan.def
FAST_STAMP_EXTRA := constraints/$(TOP)_fast_periods.sdc $(FAST_SETTINGS) $(FAST_RELEASED_PINS)

# The grade's design.json is the ECO's with the new clock; its RTL and bench are the ECO's patched copy.
$(FAST)/source.sha256: FORCE | $(ECO1_DESIGN)
	$(call content_stamp,$(ECO1_DESIGN) $(FAST_PATCHES))

$(FAST_DESIGN): $(FAST)/source.sha256
	rm -f $@
	cp $(ECO1_DESIGN) $@
	cd $(FAST) && for patch in $(abspath $(FAST_PATCHES)); do patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done

# Variables of a make of the grade. The RTL list is read from the patched design.json, which a clean
# build makes only after this file was read, so every target below runs its work in a make of its own.
# Make puts these into the environment of every step, which may run in another folder, so the files
# that the steps read are named by their full paths.
fast_variables = FLOW=$(FAST_FLOW) SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) \
	FLOW_SETTINGS=$(abspath $(FAST_SETTINGS)) FLOW_RELEASED_PINS=$(abspath $(FAST_RELEASED_PINS)) \
	STAMP_EXTRA="$(FAST_STAMP_EXTRA)" \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')"

.PHONY: fast-source fast-layout fast-synth fast-global-place fast-place fast-cts fast-route fast-handoff fast-function

fast-source: $(FAST_DESIGN)

# Every layout of the grade starts from release 1.0's floorplan, whose pins it keeps.
fast-synth fast-global-place fast-place fast-cts fast-route fast-layout: $(FAST_RELEASED_PINS:.def=.odb)

fast-synth: $(FAST_DESIGN)
	$(MAKE) synth $(fast_variables)

fast-global-place: $(FAST_DESIGN)
	$(MAKE) global_place $(fast_variables)

fast-place: $(FAST_DESIGN)
	$(MAKE) place $(fast_variables)

fast-cts: $(FAST_DESIGN)
	$(MAKE) cts $(fast_variables)

fast-route: $(FAST_DESIGN)
	$(MAKE) route $(fast_variables)

fast-layout: $(FAST_DESIGN)
	$(MAKE) synth cts route final gds $(fast_variables)

# Hand-off views of the grade, made and checked by the release's own rules
FAST_HANDOFF := $(FAST)/handoff

fast-handoff: fast-layout
	$(MAKE) handoff HANDOFF=$(FAST_HANDOFF) HANDOFF_LAYOUT=$(FAST_FLOW)/final HANDOFF_TARGET=fast-handoff \
		$(fast_variables)

# The documented copy of the grade's crossing report is its hand-off report, renewed only here.
.PHONY: fast-crossing-report-doc

fast-crossing-report-doc:
	test -s $(FAST_HANDOFF)/crossing_report.rst || { echo "run make fast-handoff first"; exit 1; }
	cp $(FAST_HANDOFF)/crossing_report.rst doc/crossing_report_fast.rst

# Picture of the grade's final layout, drawn as release 1.0's is, from the GDS of make fast-layout
.PHONY: fast-layout-picture

fast-layout-picture: runs/fast-layout.png

runs/fast-layout.png: $(FAST_FLOW)/final/$(TOP).gds flow/layout_picture.py
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(FAST)/layout_picture.log)
	@cat $(FAST)/layout_picture.log

.PHONY: fast-handoff-fault

fast-handoff-fault: fast-handoff
	$(MAKE) handoff-fault HANDOFF=$(FAST_HANDOFF) HANDOFF_LAYOUT=$(FAST_FLOW)/final HANDOFF_TARGET=fast-handoff \
		$(fast_variables)

# Lock, design and bench of the grade; its RTL and mutants are release 1.1's, which CI runs already.
fast-function: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/fast_function

# Scan checks of the grade: the bridge's request flops are on the chains behind scan muxes, so they
# leave the exclusion list, and the scan-shift bad input also swaps the selects of one of those muxes.
fast_variables += SCAN_EXCLUSIONS=fast/scan_exclusions.txt SCAN_MUX_FAULT=u_apb_bridge/bridge_request

# The grade's own checks and simulations on its layout, each in folders of its own. The outline is
# release 1.0's, so the utilization is measured and recorded rather than held to the 56% start.
fast_checks = CHECKS=$(FAST)/checks SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) \
	CLOCK_DATABASE=$(FAST_FLOW)/final/final.odb CLOCK_SPEF=$(FAST_FLOW)/final/$(TOP).spef \
	CELL_DATABASE=$(FAST_FLOW)/final/final.odb FLOORPLAN_DATABASE=$(FAST_FLOW)/global_place/global_place.odb \
	WORST_PATH_DATABASE=$(FAST_FLOW)/final/final.odb WORST_PATH_SPEF=$(FAST_FLOW)/final/$(TOP).spef \
	CONGESTION_DEF=$(FAST_FLOW)/cts/cts.def SCAN_EXCLUSIONS=fast/scan_exclusions.txt \
	FLOORPLAN_UTILIZATION_MEASURED="the grade keeps release 1.0's die"
fast_sims = RTL_FILES="$(ECO1_RTL_FILES)" SIMS=$(FAST)/sims SYNC_NETLIST=$(FAST_FLOW)/final/$(TOP).v \
	SCAN_NETLIST=$(FAST_FLOW)/final/$(TOP).v SCAN_RECORD=$(FAST_FLOW)/global_place/scan_chains.txt \
	SCAN_MUX_FAULT=u_apb_bridge/bridge_request

.PHONY: fast-checks fast-sims fast-sims-run

fast-checks:
	$(MAKE) check-floorplan measure-clocks measure-cells crossing-report worst-paths $(fast_checks)

# The simulations take the ECO's RTL, whose file list a clean build makes only after this file was read.
fast-sims: $(ECO1_DESIGN)
	$(MAKE) fast-sims-run

fast-sims-run:
	$(MAKE) -k sims $(fast_sims)

# The whole sign-off of the grade; only its closing line SIGNOFF PASS passes.
fast_signoff_full = signoff run $(FAST_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/fast_full 2>&1 | \
	tee $(BUILD)/signoff/fast_full.log && tail -n 1 $(BUILD)/signoff/fast_full.log | grep -q '^SIGNOFF PASS'

# The own equivalence proof of the grade's placed netlist, chains stitched and scan held off, against
# the RTL that the grade takes (release 1.1's), and the same on a copy with one gate changed, which must
# end in a difference. Both work under build/fast/equiv.
.PHONY: fast-equiv fast-equiv-fault

fast-equiv fast-equiv-fault: fast-global-place
	$(MAKE) $(@:fast-%=%) EQUIV=$(FAST)/equiv $(fast_variables)
