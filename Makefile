# Digby-AWG drive channel

include tools/tools.mk

TOP := awg_channel
CONJUGATE_TAPS ?= 3
BUILD := build
FLOW := $(BUILD)/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
sdc_of_mode = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))

# A speed grade's layout settings, read by every stage after synthesis, and the floorplan DEF whose pins
# it keeps; release 1.0 takes the defaults. STAMP_EXTRA names further files that every stage of such a
# build depends on.
FLOW_SETTINGS ?=
FLOW_RELEASED_PINS ?=
STAMP_EXTRA ?=
MACRO_MASTERS := fakeram_256x64 fakeram_32x46 fakeregfile_64x64

.PHONY: synth floorplan global_place place cts route final gds ci-flow picture FORCE
.DELETE_ON_ERROR:

synth: $(FLOW)/synth/$(TOP).v $(FLOW)/synth/cells_by_unit.txt
floorplan: $(FLOW)/floorplan/floorplan.odb
global_place: $(FLOW)/global_place/global_place.odb
place: $(FLOW)/place/place.odb
cts: $(FLOW)/cts/cts.odb $(FLOW)/cts/figures.txt
route: $(FLOW)/route/route.odb $(FLOW)/route/figures.txt
final: $(FLOW)/final/final.odb $(FLOW)/final/figures.txt
gds: $(FLOW)/final/$(TOP).gds
picture: $(FLOW)/cts/cts.png $(FLOW)/final/final.png

# A stage reruns when the content of its inputs changes: its stamp holds their hashes and is rewritten
# only when these differ. Synthesis reads none of the layout settings, so its stamp leaves STAMP_EXTRA out.
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1) $(STAMP_EXTRA); echo '$(TOOL_VERSIONS) $(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define synthesis_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(TOOL_VERSIONS) $(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Environment of a layout stage: $(1) stage, $(2) input database, $(3) constraints
stage_environment = FLOW_STAGE_DIR=$(abspath $(FLOW)/$(1)) FLOW_INPUT=$(abspath $(2)) \
	FLOW_NETLIST=$(abspath $(FLOW)/synth/$(TOP).v) FLOW_SDC=$(abspath $(3)) \
	$(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(abspath $(FLOW_SETTINGS))) \
	$(if $(FLOW_RELEASED_PINS),FLOW_RELEASED_PINS=$(abspath $(FLOW_RELEASED_PINS)))

# From the clock tree on, repair loads SS and FF and ends with hold in shift mode.
repair_environment = FLOW_CORNERS="ss ff" FLOW_SHIFT_SDC=$(abspath $(SDC_SHIFT))

# Figures of a stage in one mode at one corner: $(1) stage, $(2) mode, $(3) corner, $(4) parasitics
define stage_report
@mkdir -p $(FLOW)/$(1)/$(2)_$(3)
export $(call stage_environment,$(1)/$(2)_$(3),$(FLOW)/$(1)/$(1).odb,$(call sdc_of_mode,$(2))) FLOW_CORNERS=$(3) \
	FLOW_PARASITICS=$(4) FLOW_REPORT=$(abspath $(FLOW)/$(1)/$(2)_$(3)/report.txt) && \
	$(call LAYOUT,flow/report.tcl,$(FLOW)/$(1)/$(2)_$(3))
$(call LAYOUT_LOG_CHECK,$(FLOW)/$(1)/$(2)_$(3)/report.log)
endef

# Both modes at SS and FF, and functional mode at TT for the clock slew, gathered in figures.txt: $(1) stage, $(2) parasitics
define stage_reports
$(call stage_report,$(1),func,ss,$(2))
$(call stage_report,$(1),func,tt,$(2))
$(call stage_report,$(1),func,ff,$(2))
$(call stage_report,$(1),shift,ss,$(2))
$(call stage_report,$(1),shift,ff,$(2))
@for report in func_ss func_tt func_ff shift_ss shift_ff; do echo "# $$report"; cat $(FLOW)/$(1)/$$report/report.txt; done \
	> $(FLOW)/$(1)/figures.txt
endef

# synthesis, or a copy of another build's netlist and its stages (SYNTH_FROM) for a layout of the same
# RTL and setting
SYNTH_FROM ?=

$(FLOW)/synth/inputs.sha256: FORCE
	$(call synthesis_stamp,$(if $(SYNTH_FROM),$(SYNTH_FROM)/$(TOP).v,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk),$(CONJUGATE_TAPS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth/inputs.sha256
	$(if $(SYNTH_FROM),rm -rf $(FLOW)/synth/stages && cp -r $(SYNTH_FROM)/stages $(SYNTH_FROM)/$(TOP).v $(FLOW)/synth/,\
		$(call SYNTHESIZE,$(FLOW)/synth,$(RTL_FILES),CONJUGATE_TAPS=$(CONJUGATE_TAPS),$(SDC_FUNC)))

$(FLOW)/synth/report.sha256: FORCE | $(FLOW)/synth/$(TOP).v
	$(call content_stamp,$(FLOW)/synth/$(TOP).v flow/common.tcl flow/synth_report.tcl tools/tools.mk)

$(FLOW)/synth/cells_by_unit.txt: $(FLOW)/synth/report.sha256
	export $(call stage_environment,synth,$(FLOW)/synth/$(TOP).v,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/synth_report.tcl,$(FLOW)/synth)

# layout stages, each from the database of the one before
$(FLOW)/floorplan/inputs.sha256: FORCE | $(FLOW)/synth/$(TOP).v
	$(call content_stamp,$(FLOW)/synth/$(TOP).v $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl floorplan.tcl \
		scan_swap.tcl macros.tcl clock_spine.tcl pins.tcl power_grid.tcl))

$(FLOW)/floorplan/floorplan.odb: $(FLOW)/floorplan/inputs.sha256
	export $(call stage_environment,floorplan,$(FLOW)/synth/$(TOP).v,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/floorplan.tcl,$(FLOW)/floorplan)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/floorplan/floorplan.log)

$(FLOW)/global_place/inputs.sha256: FORCE | $(FLOW)/floorplan/floorplan.odb
	$(call content_stamp,$(FLOW)/floorplan/floorplan.odb $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl \
		global_place.tcl scan_stitch.tcl port_buffers.tcl report_stage.tcl))

$(FLOW)/global_place/global_place.odb: $(FLOW)/global_place/inputs.sha256
	export $(call stage_environment,global_place,$(FLOW)/floorplan/floorplan.odb,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/global_place.tcl,$(FLOW)/global_place)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/global_place/global_place.log)

$(FLOW)/place/inputs.sha256: FORCE | $(FLOW)/global_place/global_place.odb
	$(call content_stamp,$(FLOW)/global_place/global_place.odb $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl \
		place.tcl port_buffers.tcl report_stage.tcl))

$(FLOW)/place/place.odb: $(FLOW)/place/inputs.sha256
	export $(call stage_environment,place,$(FLOW)/global_place/global_place.odb,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/place.tcl,$(FLOW)/place)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/place/place.log)

$(FLOW)/cts/inputs.sha256: FORCE | $(FLOW)/place/place.odb
	$(call content_stamp,$(FLOW)/place/place.odb $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(addprefix flow/,common.tcl \
		cts.tcl clock_figures.tcl))

$(FLOW)/cts/cts.odb: $(FLOW)/cts/inputs.sha256
	export $(call stage_environment,cts,$(FLOW)/place/place.odb,$(SDC_FUNC)) $(repair_environment) && \
		$(call LAYOUT,flow/cts.tcl,$(FLOW)/cts)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/cts/cts.log)

$(FLOW)/route/inputs.sha256: FORCE | $(FLOW)/cts/cts.odb
	$(call content_stamp,$(FLOW)/cts/cts.odb $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(addprefix flow/,common.tcl \
		route.tcl))

$(FLOW)/route/route.odb: $(FLOW)/route/inputs.sha256
	export $(call stage_environment,route,$(FLOW)/cts/cts.odb,$(SDC_FUNC)) $(repair_environment) && \
		$(call LAYOUT,flow/route.tcl,$(FLOW)/route)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/route/route.log)

# Electrical repair on the routed database, for a layout that sets ROUTE_ECO; the final stage then
# starts from its database.
ROUTE_ECO ?=
ROUTE_HOLD_ECO ?=
FINAL_FROM := $(if $(ROUTE_HOLD_ECO),$(FLOW)/hold/hold.odb,$(if $(ROUTE_ECO),$(FLOW)/eco/eco.odb,$(FLOW)/route/route.odb))

$(FLOW)/eco/inputs.sha256: FORCE | $(FLOW)/route/route.odb
	$(call content_stamp,$(FLOW)/route/route.odb $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl eco_repair.tcl))

$(FLOW)/eco/eco.odb: $(FLOW)/eco/inputs.sha256
	export $(call stage_environment,eco,$(FLOW)/route/route.odb,$(SDC_FUNC)) FLOW_CORNERS=ss && \
		$(call LAYOUT,flow/eco_repair.tcl,$(FLOW)/eco)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/eco/eco_repair.log)

# Hold repair on the database of the electrical repair, for a layout that sets ROUTE_HOLD_ECO
$(FLOW)/hold/inputs.sha256: FORCE | $(FLOW)/eco/eco.odb
	$(call content_stamp,$(FLOW)/eco/eco.odb $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(addprefix flow/,common.tcl eco_hold.tcl))

$(FLOW)/hold/hold.odb: $(FLOW)/hold/inputs.sha256
	export $(call stage_environment,hold,$(FLOW)/eco/eco.odb,$(SDC_FUNC)) $(repair_environment) && \
		$(call LAYOUT,flow/eco_hold.tcl,$(FLOW)/hold)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/hold/eco_hold.log)

# The final database, DEF, netlist and SPEF
$(FLOW)/final/inputs.sha256: FORCE | $(FINAL_FROM)
	$(call content_stamp,$(FINAL_FROM) $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl final.tcl))

$(FLOW)/final/final.odb: $(FLOW)/final/inputs.sha256
	export $(call stage_environment,final,$(FINAL_FROM),$(SDC_FUNC)) && \
		$(call LAYOUT,flow/final.tcl,$(FLOW)/final)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/final/final.log)

# stage figures, each from its own database
report_inputs = $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(addprefix flow/,common.tcl report.tcl clock_figures.tcl)

$(FLOW)/cts/figures.sha256: FORCE | $(FLOW)/cts/cts.odb
	$(call content_stamp,$(FLOW)/cts/cts.odb $(report_inputs))

$(FLOW)/cts/figures.txt: $(FLOW)/cts/figures.sha256
	$(call stage_reports,cts,placement)

$(FLOW)/route/figures.sha256: FORCE | $(FLOW)/route/route.odb
	$(call content_stamp,$(FLOW)/route/route.odb $(report_inputs))

$(FLOW)/route/figures.txt: $(FLOW)/route/figures.sha256
	$(call stage_reports,route,extracted)

$(FLOW)/final/figures.sha256: FORCE | $(FLOW)/final/final.odb
	$(call content_stamp,$(FLOW)/final/final.odb $(report_inputs))

$(FLOW)/final/figures.txt: $(FLOW)/final/figures.sha256
	$(call stage_reports,final,extracted)

# GDS: the kit's cell layouts merged into the final DEF
$(FLOW)/final/gds.sha256: FORCE | $(FLOW)/final/final.odb
	$(call content_stamp,$(FLOW)/final/final.def flow/merge_gds.py tools/tools.mk)

$(FLOW)/final/$(TOP).gds: $(FLOW)/final/gds.sha256
	$(call MERGE_GDS,$(FLOW)/final/final.def,$@,$(MACRO_MASTERS))

$(FLOW)/cts/cts.png: $(FLOW)/cts/cts.odb flow/picture.tcl
	$(call PICTURE,$(FLOW)/cts/cts.def,$@)

$(FLOW)/final/final.png: $(FLOW)/final/final.odb flow/picture.tcl
	$(call PICTURE,$(FLOW)/final/final.def,$@)

# CI: through global placement with the chains stitched, then both modes' constraints and the supplies
# checked on that database
ci-flow: $(FLOW)/global_place/global_place.odb
	@mkdir -p $(FLOW)/check/func $(FLOW)/check/shift
	export $(call stage_environment,check/func,$<,$(SDC_FUNC)) && $(call LAYOUT,flow/check.tcl,$(FLOW)/check/func)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/check/func/check.log)
	export $(call stage_environment,check/shift,$<,$(SDC_SHIFT)) && $(call LAYOUT,flow/check.tcl,$(FLOW)/check/shift)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/check/shift/check.log)

# Equivalence of the placed netlist, chains stitched, with the RTL. Each run works in a real folder under
# build/equiv, with its inputs copied one folder below it.
EQUIV := $(BUILD)/equiv
EQUIV_REFERENCE := $(EQUIV)/reference/$(TOP).v
EQUIV_NETLIST := $(EQUIV)/netlist/$(TOP)_functional.v

.PHONY: equiv equiv-fault

$(EQUIV_NETLIST): $(FLOW)/global_place/global_place.odb flow/write_netlist.tcl flow/common.tcl
	@mkdir -p $(dir $@)
	export FLOW_STAGE_DIR=$(abspath $(dir $@)) FLOW_INPUT=$(abspath $<) && \
		$(call LAYOUT,flow/write_netlist.tcl,$(dir $@))

$(EQUIV)/reference/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tools/tools.mk,$(CONJUGATE_TAPS))

$(EQUIV_REFERENCE): $(EQUIV)/reference/inputs.sha256
	$(call EQUIVALENCE_REFERENCE,$@,$(RTL_FILES),CONJUGATE_TAPS=$(CONJUGATE_TAPS))

equiv: $(EQUIV_REFERENCE) $(EQUIV_NETLIST) tools/equivalence_job.py
	$(call EQUIVALENCE_JOB,$(EQUIV)/proof,$(EQUIV_REFERENCE),$(EQUIV_NETLIST),$(FLOW)/synth/stages)
	( $(call EQUIVALENCE,$$(realpath $(EQUIV)/proof),job.yaml) )

# The same job on a copy of the netlist with one gate of the sequencer changed must end in a difference.
equiv-fault: equiv
	$(call EQUIVALENCE_JOB,$(EQUIV)/fault,$(EQUIV_REFERENCE),$(EQUIV_NETLIST),$(FLOW)/synth/stages,u_sequencer)
	@( $(call EQUIVALENCE,$$(realpath $(EQUIV)/fault),job.yaml) ); status=$$?; \
		if [ $$status -ne $(EQUIVALENCE_DIFFERENCE_EXIT) ]; then \
		echo "equiv-fault: the changed netlist ended with exit $$status, not with a difference"; exit 1; fi; \
		echo "equiv-fault: the changed gate was found"

FORCE:

include scripts/checks.mk
include scripts/spares.mk
include tests/tests.mk
include eco/eco1.mk
include fast/fast.mk
include lp/lp.mk
include compact/compact.mk
include eco/compact_eco1.mk
include eco/compact_eco2.mk
include eco/compact_eco3.mk
include tools/mutant_proof.mk

# continuous integration: the function runs of every level (coverage and mutants of releases 1.0, 1.1,
# 1.3 and 2.2), the flows through global placement with their checks, equivalence proofs and early
# sign-offs, release 2.2's repair tests and walk error runs, and the own simulations, the calibration
# stop on the ECO's RTL among them
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: ci ci-function signoff-function eco1-function signoff-early fast-early

# The patched sources are made first, in one make. Two lanes then run side by side: the layouts through
# global placement with their early sign-offs, and the function runs. Neither lane remakes a source or
# a placement that the other reads (-o), since two makes at once would race on the shared stage stamps.
CI_SOURCES = $(ECO1_DESIGN) $(FAST_DESIGN) $(LP_DESIGN) $(COMPACT_ECO1_DESIGN) $(COMPACT_ECO2_DESIGN) $(COMPACT_ECO3_DESIGN)
ci_settled = $(foreach design,$(CI_SOURCES),-o $(design) -o $(dir $(design))source.sha256)
ci_placed = -o $(FLOW)/global_place/global_place.odb -o fast-global-place -o lp-global-place -o compact-global-place \
	-o compact-eco3-global-place
CI_FUNCTION := signoff-function eco1-function fast-function lp-function compact-function compact-eco3-function

.PHONY: ci-layouts ci-function-runs

ci:
	$(MAKE) $(CI_SOURCES)
	$(MAKE) -j2 ci-layouts ci-function-runs
	$(MAKE) check-floorplan equiv fast-equiv lp-ci compact-ci compact-eco1-ci compact-eco3-ci sims calibration-stop
	$(MAKE) compact-eco3-coverage

ci-layouts:
	$(MAKE) ci-flow fast-global-place lp-global-place compact-global-place compact-eco3-global-place
	$(MAKE) -j5 $(ci_settled) $(ci_placed) signoff-early fast-early lp-early compact-early compact-eco3-early

ci-function-runs:
	$(MAKE) -j6 $(ci_settled) $(CI_FUNCTION)

ci-function:
	$(MAKE) -j6 $(CI_FUNCTION)

# The low-power layout's flow through global placement: its gates, floorplan and scan check and
# equivalence proof, and the lockstep comparison of its patched datapath; its early sign-off runs in
# the layout lane of make ci
.PHONY: lp-ci

lp-ci: lp-global-place
	$(MAKE) lp-gate-units lp-gate-units-fault
	$(MAKE) check-floorplan $(lp_checks)
	$(MAKE) lp-equiv
	$(MAKE) datapath-enable datapath-enable-fault

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The first ECO's patched RTL and bench, with its own mutants
eco1-function: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_function

signoff-early: $(FLOW)/global_place/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/global_place/global_place.def --out $(BUILD)/signoff/early

# The grade's early run takes its global placement, where the scan chains are stitched.
fast-early: fast-global-place
	signoff run $(FAST_CONFIG) --early $(FAST_FLOW)/global_place/global_place.def --out $(BUILD)/signoff/fast_early

# Hand-off views for the top: GDS, abstract, a timing view for each mode and corner, netlist, SPEF,
# stand-alone constraints and the crossing report, then all of it read back and checked in fresh sessions
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(FLOW)/final
HANDOFF_TARGET ?= handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_ARC_CORNERS := ss ff
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SDC_LISTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/$(mode).list)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef crossing_report.rst) $(HANDOFF_LIBERTY)
handoff_inputs := $(HANDOFF_LAYOUT)/final.odb flow/common.tcl flow/handoff.tcl tools/tools.mk
handoff_layout := FLOW_INPUT=$(abspath $(HANDOFF_LAYOUT)/final.odb) FLOW_SPEF=$(abspath $(HANDOFF_LAYOUT)/$(TOP).spef)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

.PHONY: handoff handoff-fault

handoff: $(HANDOFF)/check.txt $(HANDOFF)/sha256.txt

$(HANDOFF)/$(TOP).gds: $(HANDOFF_LAYOUT)/$(TOP).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef: $(HANDOFF)/%: $(HANDOFF_LAYOUT)/final.odb
	@mkdir -p $(dir $@)
	cp $(HANDOFF_LAYOUT)/$* $@

$(HANDOFF)/$(TOP).lef: $(handoff_inputs)
	@mkdir -p $(HANDOFF_WORK)/abstract
	export HANDOFF_STEP=abstract FLOW_INPUT=$(abspath $<) HANDOFF_LEF=$(abspath $@) \
		HANDOFF_RECORD=$(abspath $(HANDOFF_WORK)/abstract/ports.txt) && \
		$(call LAYOUT,flow/handoff.tcl,$(HANDOFF_WORK)/abstract)

# Each timing view is written in a session with its one corner loaded, since the divided clocks'
# latency mixes corners in a session that holds several.
$(HANDOFF)/$(TOP)_%.lib: $(handoff_inputs) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(HANDOFF_WORK)/$*
	export HANDOFF_STEP=timing $(handoff_layout) FLOW_SDC=$(abspath $(call sdc_of_mode,$(call handoff_mode,$*))) \
		FLOW_CORNERS=$(call handoff_corner,$*) HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_LIBERTY=$(abspath $@) && \
		$(call LAYOUT,flow/handoff.tcl,$(HANDOFF_WORK)/$*)
	$(call LAYOUT_LOG_CHECK,$(HANDOFF_WORK)/$*/handoff.log)

# The functional view at SS once more, from the constraints without set_driving_cell, with the files that
# they source beside them
handoff_undriven := $(HANDOFF_WORK)/driver/$(TOP)_func_ss.lib

$(handoff_undriven): $(handoff_inputs) $(SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -q '^\s*set_driving_cell' $(SDC_FUNC)
	grep -v '^\s*set_driving_cell' $(SDC_FUNC) > $(dir $@)$(notdir $(SDC_FUNC))
	for name in $$(sed -n 's/^\s*source \[file join \[file dirname \[info script\]\] \(\S*\)\]\s*$$/\1/p' $(SDC_FUNC)); do \
		cp $(dir $(SDC_FUNC))$$name $(dir $@) || exit 1; done
	export HANDOFF_STEP=timing $(handoff_layout) FLOW_SDC=$(abspath $(dir $@)$(notdir $(SDC_FUNC))) FLOW_CORNERS=ss \
		HANDOFF_LIBRARY=$(TOP)_func_ss HANDOFF_LIBERTY=$(abspath $@) && \
		$(call LAYOUT,flow/handoff.tcl,$(dir $@))
	$(call LAYOUT_LOG_CHECK,$(dir $@)handoff.log)

# Stand-alone constraints. Each mode and corner is written in a session of its own, as sign-off reads
# them, and the mode then gets one file, or one for each corner where the reference pins differ.
handoff_sdc_inputs := $(HANDOFF_LAYOUT)/final.odb flow/common.tcl flow/sdc_text.tcl flow/handoff_sdc.tcl tools/tools.mk

$(HANDOFF_WORK)/sdc/$(TOP)_%.sdc: $(handoff_sdc_inputs) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(HANDOFF_WORK)/sdc/$*
	export HANDOFF_STEP=write $(handoff_layout) FLOW_SDC=$(abspath $(call sdc_of_mode,$(call handoff_mode,$*))) \
		FLOW_CORNERS=$(call handoff_corner,$*) HANDOFF_SDC=$(abspath $@) \
		HANDOFF_RECORD=$(abspath $(HANDOFF_WORK)/sdc/$*/figures.txt) && \
		$(call LAYOUT,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc/$*)
	$(call LAYOUT_LOG_CHECK,$(HANDOFF_WORK)/sdc/$*/handoff_sdc.log)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(TOP)_$(mode)_$(corner).sdc)) \
	$(HANDOFF_WORK)/timing/func_ss.tsv $(HANDOFF_WORK)/timing/func_ff.tsv

$(HANDOFF_WORK)/sdc/%.list: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(TOP)_%_$(corner).sdc)
	export HANDOFF_STEP=merge HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(abspath $(HANDOFF)) \
		HANDOFF_CANDIDATES=$(abspath $(HANDOFF_WORK)/sdc) HANDOFF_LIST=$(abspath $@) && \
		$(call LAYOUT,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc)
	@cat $@

# The crossing report of the layout handed off, from its own clock tables at SS and FF.
$(HANDOFF_WORK)/timing/func_%.tsv: $(HANDOFF_LAYOUT)/final.odb $(SDC_FUNC) flow/common.tcl scripts/corner.tcl \
		scripts/clock_timing.tcl tools/tools.mk
	@mkdir -p $(HANDOFF_WORK)/timing/func_$*
	export CHECK_MODE=func CHECK_CORNER=$* CHECK_SDC=$(abspath $(SDC_FUNC)) CHECK_DATABASE=$(abspath $<) \
		CHECK_SPEF=$(abspath $(HANDOFF_LAYOUT)/$(TOP).spef) CHECK_OUTPUT=$(abspath $@) && \
		$(call LAYOUT,scripts/clock_timing.tcl,$(HANDOFF_WORK)/timing/func_$*)

# The report names the checkout that it was written in, so it is written on every call and replaced
# only where it changed.
$(HANDOFF)/crossing_report.rst: $(HANDOFF_WORK)/timing/func_ss.tsv $(HANDOFF_WORK)/timing/func_ff.tsv \
		scripts/crossing_report.py scripts/crossing_report.rst.in scripts/clock_tables.py $(CROSSING_ASYNCHRONOUS) FORCE
	python3 scripts/crossing_report.py --template scripts/crossing_report.rst.in --constraints $(SDC_FUNC) \
		$(crossing_asynchronous) --target $(HANDOFF_TARGET) --output $(HANDOFF_WORK)/crossing_report.rst \
		$(filter %.tsv,$^)
	@if cmp -s $(HANDOFF_WORK)/crossing_report.rst $@; then rm $(HANDOFF_WORK)/crossing_report.rst; \
		else mv $(HANDOFF_WORK)/crossing_report.rst $@; fi

# The documented copy in doc/ is the hand-off's report of the released layout, and only this target
# renews it, so that a sign-off run leaves the checkout as it was.
.PHONY: crossing-report-doc

crossing-report-doc: $(HANDOFF)/crossing_report.rst
	cp $< doc/crossing_report.rst

# The check sessions. Each works in a folder of its own, given by its full path, and writes result.txt there.

# $(1) hand-off SDC, $(2) corner, $(3) figures of the session that wrote it, $(4) folder
handoff_reread = export HANDOFF_STEP=reread $(handoff_layout) FLOW_CORNERS=$(2) HANDOFF_SDC=$(1) \
	HANDOFF_RECORD=$(3) HANDOFF_RESULT=$(4)/result.txt && $(call LAYOUT,flow/handoff_sdc.tcl,$(4))

# $(1) hand-off SDC, $(2) the corners that it serves, $(3) folder
handoff_read = export HANDOFF_STEP=read HANDOFF_SDC=$(1) HANDOFF_SDC_CORNERS="$(2)" \
	HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(TOP).v) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(TOP).spef) \
	HANDOFF_RESULT=$(3)/result.txt && $(call OPENROAD_CHECK,flow/handoff_sdc.tcl,$(3))

# $(1) mode, $(2) corner, $(3) hand-off SDC, $(4) table of the flat timing, $(5) folder
handoff_flat = export HANDOFF_STEP=flat HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_TABLE=$(4) \
	HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(TOP).v) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(TOP).spef) && \
	$(call LAYOUT,flow/handoff_arcs.tcl,$(5))
handoff_view = export HANDOFF_STEP=view HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_TABLE=$(4) \
	HANDOFF_LEF=$(abspath $(HANDOFF)/$(TOP).lef) HANDOFF_LIBERTY=$(abspath $(HANDOFF))/$(TOP)_$(1)_$(2).lib \
	HANDOFF_RESULT=$(5)/result.txt && $(call OPENROAD_CHECK,flow/handoff_arcs.tcl,$(5))

# $(1) view, $(2) the same view written without driving cells, $(3) folder
handoff_driver = export HANDOFF_STEP=driver HANDOFF_MODE=func HANDOFF_LIBERTY=$(1) HANDOFF_UNDRIVEN_LIBERTY=$(2) \
	HANDOFF_RESULT=$(3)/result.txt && $(call LAYOUT,flow/handoff_arcs.tcl,$(3))

# Runs one check session and prints its result lines with the mode put in, or a failure where there are
# none: $(1) command, $(2) folder, $(3) mode, $(4) log
handoff_check_step = mkdir -p $(2) && rm -f $(2)/result.txt; ( $(1) ) || status=1; \
	if [ -s $(2)/result.txt ]; then sed "s/^\(PASS\|FAIL\) /\1 $(3) /" $(2)/result.txt; \
	else echo "FAIL $(3) no result, see $(2)/$(4)"; status=1; fi

# The hand-off SDC of a mode that serves a corner: $(1) mode, $(2) corner
handoff_sdc_of = $$(awk -v corner=$(2) '{ for (i = 2; i <= NF; i++) if ($$i == corner) print $$1 }' \
	$(abspath $(HANDOFF_WORK))/sdc/$(1).list)

# For each mode: the abstract and the views, read back as in the top's flow: pins, size and obstructions
# against the layout, an arc for every port, and a smaller clock-to-output at FF than at SS. Each hand-off
# SDC read again in the layout tool, which must give the slacks of the mode's own constraints (slack_*),
# and as the top reads it (sdc_*). The views against the block's flat timing at SS and FF (arcs_*,
# ports_*). Last, the driving cells, which must not enter the arcs.
$(HANDOFF)/check.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef \
		$(HANDOFF_SDC_LISTS) $(handoff_undriven) flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_arcs.tcl \
		flow/sdc_text.tcl
	@rm -f $@
	@status=0; handoff=$(abspath $(HANDOFF)); work=$(abspath $(HANDOFF_WORK)); \
	for mode in $(HANDOFF_MODES); do \
		check=$$work/check_$$mode; \
		$(call handoff_check_step,export HANDOFF_STEP=check HANDOFF_MODE=$$mode HANDOFF_DIR=$$handoff \
			HANDOFF_LEF=$$handoff/$(TOP).lef HANDOFF_RECORD=$$work/abstract/ports.txt HANDOFF_RESULT=$$check/result.txt && \
			$(call OPENROAD_CHECK,flow/handoff.tcl,$$check),$$check,$$mode,handoff.log); \
		while read sdc corners; do \
			for corner in $$corners; do \
				$(call handoff_check_step,$(call handoff_reread,$$handoff/$$sdc,$$corner,$$work/sdc/$${mode}_$$corner/figures.txt,$$check/reread_$$corner),$$check/reread_$$corner,$$mode,handoff_sdc.log); \
			done; \
			$(call handoff_check_step,$(call handoff_read,$$handoff/$$sdc,$$corners,$$check/read_$${sdc%.sdc}),$$check/read_$${sdc%.sdc},$$mode,handoff_sdc.log); \
		done < $$work/sdc/$$mode.list; \
		for corner in $(HANDOFF_ARC_CORNERS); do \
			sdc=$$handoff/$(call handoff_sdc_of,$$mode,$$corner); table=$$check/flat_$$corner/ports.txt; \
			mkdir -p $$check/flat_$$corner && rm -f $$table; \
			( $(call handoff_flat,$${mode},$${corner},$$sdc,$$table,$$check/flat_$$corner) ); \
			$(call handoff_check_step,$(call handoff_view,$${mode},$${corner},$$sdc,$$table,$$check/view_$$corner),$$check/view_$$corner,$$mode,handoff_arcs.log); \
		done; \
	done > $@.new; \
	$(call handoff_check_step,$(call handoff_driver,$$handoff/$(TOP)_func_ss.lib,$(abspath $(handoff_undriven)),$$work/driver),$$work/driver,func,handoff_arcs.log) >> $@.new; \
	cat $@.new; [ $$status -eq 0 ] && ! grep -q '^FAIL' $@.new && mv $@.new $@

# Each check must fail on a bad input: the functional constraints as they stand, which source the
# sign-off helper (the grade's also its periods file), and a hand-off file with one port misspelt (sdc);
# a hand-off file with one budget changed (slack); a flat timing table with one arrival 5 ps later (arcs,
# ports); and the TT view in place of the one written without driving cells (driving_cell). Every case
# must fail on its own line.
handoff_fault := $(abspath $(HANDOFF_WORK))/fault

handoff-fault: private LAYOUT_THREADS := 4
handoff-fault: $(HANDOFF)/check.txt
	@rm -rf $(handoff_fault) && mkdir -p $(addprefix $(handoff_fault)/,copied misspelt changed shifted)
	@cp $(SDC_FUNC) $(handoff_fault)/copied/
	@sdc=$(call handoff_sdc_of,func,ss); \
		sed 's/\[get_ports trig_ready\]/[get_ports trig_redy]/' $(HANDOFF)/$$sdc > $(handoff_fault)/misspelt/$$sdc && \
		sed 's/-max 400.0 \[get_ports {mon_data\[\*\]}\]/-max 390.0 [get_ports {mon_data[*]}]/' $(HANDOFF)/$$sdc \
			> $(handoff_fault)/changed/$$sdc && \
		awk '$$1 == "{dac_i[0]}" { $$4 += 5 } { print }' $(HANDOFF_WORK)/check_func/flat_ss/ports.txt \
			> $(handoff_fault)/shifted/ports.txt && \
		! cmp -s $(HANDOFF)/$$sdc $(handoff_fault)/misspelt/$$sdc && ! cmp -s $(HANDOFF)/$$sdc $(handoff_fault)/changed/$$sdc && \
		! cmp -s $(HANDOFF_WORK)/check_func/flat_ss/ports.txt $(handoff_fault)/shifted/ports.txt
	@status=0; sdc=$(call handoff_sdc_of,func,ss); \
	$(call handoff_check_step,$(call handoff_read,$(handoff_fault)/copied/$(notdir $(SDC_FUNC)),ss,$(handoff_fault)/copied),$(handoff_fault)/copied,copied,handoff_sdc.log); \
	$(call handoff_check_step,$(call handoff_read,$(handoff_fault)/misspelt/$$sdc,ss,$(handoff_fault)/misspelt),$(handoff_fault)/misspelt,misspelt,handoff_sdc.log); \
	$(call handoff_check_step,$(call handoff_reread,$(handoff_fault)/changed/$$sdc,ss,$(abspath $(HANDOFF_WORK))/sdc/func_ss/figures.txt,$(handoff_fault)/changed),$(handoff_fault)/changed,changed,handoff_sdc.log); \
	$(call handoff_check_step,$(call handoff_view,func,ss,$(abspath $(HANDOFF))/$$sdc,$(handoff_fault)/shifted/ports.txt,$(handoff_fault)/shifted),$(handoff_fault)/shifted,shifted,handoff_arcs.log); \
	$(call handoff_check_step,$(call handoff_driver,$(abspath $(HANDOFF))/$(TOP)_func_ss.lib,$(abspath $(HANDOFF))/$(TOP)_func_tt.lib,$(handoff_fault)/other),$(handoff_fault)/other,other,handoff_arcs.log); \
	true
	@cd $(handoff_fault) && \
		grep -q "^FAIL sdc_ss .*source is refused in a hand-off SDC: .*names the paths /opt/signoff/sdc.tcl" copied/result.txt && \
		grep -q "^FAIL sdc_ss .*port 'trig_redy' not found" misspelt/result.txt && \
		grep -q "^FAIL slack_ss .*differences: .*mon_data" changed/result.txt && \
		grep -q "^FAIL arcs_ss " shifted/result.txt && grep -q "^FAIL ports_ss .*dac_i\[0\] late" shifted/result.txt && \
		grep -q "^FAIL driving_cell " other/result.txt && \
		test "$$(cat */result.txt | grep -c '^PASS')" = 0 || { echo "handoff-fault: a bad input was not caught"; exit 1; }
	@echo "handoff-fault: every bad input failed as expected"

$(HANDOFF)/sha256.txt: $(HANDOFF_FILES) $(HANDOFF_SDC_LISTS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) $$(cut -d' ' -f1 $(abspath $(HANDOFF_SDC_LISTS))) > $(notdir $@)

# The README's picture of the layout, drawn from the GDS with the supply grid left out
.PHONY: layout-picture

layout-picture: doc/layout.png

doc/layout.png: $(FLOW)/final/$(TOP).gds flow/layout_picture.py
	@mkdir -p $(BUILD)
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(BUILD)/layout_picture.log)
	@cat $(BUILD)/layout_picture.log

# Full sign-off: every result rebuilt (synthesis through GDS and the hand-off views), the sign-off command,
# then the own checks and measurements on the final database, its SPEF and its netlist, the congestion
# map and the README's picture. The floorplan check keeps its placed database, since fillers fill the
# final rows. Then the first ECO, from the released database and the parasitics of its sign-off run,
# with its own hand-off, sign-off, checks and simulations, then the 1.25 GHz grade and the low-power
# layout, each with the same, and the power tables of the ECO and the low-power layout. Each step runs
# whatever the steps before it gave, and the target fails at the end if one did.
SIGNOFF_RECORD := $(BUILD)/signoff/full_steps.txt
final_checks := CLOCK_DATABASE=$(FLOW)/final/final.odb CLOCK_SPEF=$(FLOW)/final/$(TOP).spef \
	CELL_DATABASE=$(FLOW)/final/final.odb
final_sims := SYNC_NETLIST=$(FLOW)/final/$(TOP).v SCAN_NETLIST=$(FLOW)/final/$(TOP).v

# The command ends with 0 on OPEN and PARTIAL too, so only its closing line SIGNOFF PASS passes. A run that
# renews runs/signoff.csv is 'make signoff SIGNOFF_OPTIONS=--record'.
SIGNOFF_OPTIONS ?=
signoff_full = signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/full 2>&1 | tee $(BUILD)/signoff/full.log && \
	tail -n 1 $(BUILD)/signoff/full.log | grep -q '^SIGNOFF PASS'
eco1_signoff_full = signoff run $(ECO1_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/eco1_full 2>&1 | \
	tee $(BUILD)/signoff/eco1_full.log && tail -n 1 $(BUILD)/signoff/eco1_full.log | grep -q '^SIGNOFF PASS'

# Runs a step and records its verdict and time: $(1) name, $(2) command. Once the layout has failed to
# build, the steps after it are recorded as failed without running, so that none of them judges an older
# layout.
define signoff_step
echo "=== $(1)"; start=$$(date +%s); \
if grep -Eq '^FAIL (layout$(if $(filter eco1-%,$(1)),|eco1-layout)$(if $(filter fast-%,$(1)),|fast-layout)$(if $(filter lp-%,$(1)),|lp-layout)$(if $(filter compact-%,$(1)),|compact-layout)$(if $(filter compact-eco3-%,$(1)),|compact-eco3-layout))( |:)' $(SIGNOFF_RECORD); then \
	echo "FAIL $(1): not run, the layout did not build" >> $(SIGNOFF_RECORD); \
elif $(2); then echo "PASS $(1) $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_RECORD); \
else echo "FAIL $(1) $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_RECORD); fi
endef

.PHONY: signoff

signoff:
	@mkdir -p $(BUILD)/signoff && : > $(SIGNOFF_RECORD)
	@$(call signoff_step,layout,$(MAKE) synth cts route final gds)
	@$(call signoff_step,handoff,$(MAKE) handoff)
	@$(call signoff_step,signoff,$(signoff_full))
	@$(call signoff_step,check-floorplan,$(MAKE) check-floorplan)
	@$(call signoff_step,measure-clocks,$(MAKE) measure-clocks $(final_checks))
	@$(call signoff_step,measure-cells,$(MAKE) measure-cells $(final_checks))
	@$(call signoff_step,crossing-report,$(MAKE) crossing-report $(final_checks))
	@$(call signoff_step,worst-paths,$(MAKE) worst-paths)
	@$(call signoff_step,congestion-map,$(MAKE) congestion-map)
	@$(call signoff_step,layout-picture,$(MAKE) layout-picture)
	@$(call signoff_step,sims,$(MAKE) -k sims $(final_sims))
	@$(call signoff_step,eco1-layout,$(MAKE) eco1-layout)
	@$(call signoff_step,eco1-handoff,$(MAKE) eco1-handoff)
	@$(call signoff_step,eco1-signoff,$(eco1_signoff_full))
	@$(call signoff_step,eco1-power-tables,$(MAKE) power-tables POWER_RUN=$(BUILD)/signoff/eco1_full)
	@$(call signoff_step,eco1-check-floorplan,$(MAKE) check-floorplan $(eco1_checks))
	@$(call signoff_step,eco1-measure-clocks,$(MAKE) measure-clocks $(eco1_checks))
	@$(call signoff_step,eco1-measure-cells,$(MAKE) measure-cells $(eco1_checks))
	@$(call signoff_step,eco1-crossing-report,$(MAKE) crossing-report $(eco1_checks))
	@$(call signoff_step,eco1-worst-paths,$(MAKE) worst-paths $(eco1_checks))
	@$(call signoff_step,eco1-sims,$(MAKE) eco1-sims)
	@$(call signoff_step,eco1-layout-picture,$(MAKE) eco1-layout-picture)
	@$(call signoff_step,fast-layout,$(MAKE) fast-layout)
	@$(call signoff_step,fast-handoff,$(MAKE) fast-handoff)
	@$(call signoff_step,fast-signoff,$(fast_signoff_full))
	@$(call signoff_step,fast-check-floorplan,$(MAKE) check-floorplan $(fast_checks))
	@$(call signoff_step,fast-measure-clocks,$(MAKE) measure-clocks $(fast_checks))
	@$(call signoff_step,fast-measure-cells,$(MAKE) measure-cells $(fast_checks))
	@$(call signoff_step,fast-crossing-report,$(MAKE) crossing-report $(fast_checks))
	@$(call signoff_step,fast-worst-paths,$(MAKE) worst-paths $(fast_checks))
	@$(call signoff_step,fast-congestion-map,$(MAKE) congestion-map $(fast_checks))
	@$(call signoff_step,fast-sims,$(MAKE) fast-sims)
	@$(call signoff_step,fast-layout-picture,$(MAKE) fast-layout-picture)
	@$(call signoff_step,lp-layout,$(MAKE) lp-layout)
	@$(call signoff_step,lp-handoff,$(MAKE) lp-handoff)
	@$(call signoff_step,lp-signoff,$(lp_signoff_full))
	@$(call signoff_step,lp-power-tables,$(MAKE) power-tables POWER_RUN=$(BUILD)/signoff/lp_full)
	@$(call signoff_step,lp-gate-units,$(MAKE) lp-gate-units)
	@$(call signoff_step,lp-check-floorplan,$(MAKE) check-floorplan $(lp_checks))
	@$(call signoff_step,lp-measure-clocks,$(MAKE) measure-clocks $(lp_checks))
	@$(call signoff_step,lp-measure-cells,$(MAKE) measure-cells $(lp_checks))
	@$(call signoff_step,lp-crossing-report,$(MAKE) crossing-report $(lp_checks))
	@$(call signoff_step,lp-worst-paths,$(MAKE) worst-paths $(lp_checks))
	@$(call signoff_step,lp-congestion-map,$(MAKE) congestion-map $(lp_checks))
	@$(call signoff_step,lp-equiv,$(MAKE) lp-equiv)
	@$(call signoff_step,lp-sims,$(MAKE) lp-sims)
	@$(call signoff_step,lp-datapath-enable,$(MAKE) datapath-enable)
	@$(call signoff_step,lp-layout-picture,$(MAKE) lp-layout-picture)
	@$(call signoff_step,compact-layout,$(MAKE) compact-layout)
	@$(call signoff_step,compact-handoff,$(MAKE) compact-handoff)
	@$(call signoff_step,compact-signoff,$(compact_signoff_full))
	@$(call signoff_step,compact-power-tables,$(MAKE) power-tables POWER_RUN=$(BUILD)/signoff/compact_full)
	@$(call signoff_step,compact-gate-units,$(MAKE) compact-gate-units)
	@$(call signoff_step,compact-spares,$(MAKE) compact-spares)
	@$(call signoff_step,compact-spares-fault,$(MAKE) compact-spares-fault)
	@$(call signoff_step,compact-check-floorplan,$(MAKE) check-floorplan $(compact_checks))
	@$(call signoff_step,compact-measure-clocks,$(MAKE) measure-clocks $(compact_checks))
	@$(call signoff_step,compact-measure-cells,$(MAKE) measure-cells $(compact_checks))
	@$(call signoff_step,compact-crossing-report,$(MAKE) crossing-report $(compact_checks))
	@$(call signoff_step,compact-worst-paths,$(MAKE) worst-paths $(compact_checks))
	@$(call signoff_step,compact-congestion-map,$(MAKE) congestion-map $(compact_checks))
	@$(call signoff_step,compact-equiv,$(MAKE) compact-equiv)
	@$(call signoff_step,compact-sims,$(MAKE) compact-sims)
	@$(call signoff_step,compact-datapath-enable,$(MAKE) datapath-enable)
	@$(call signoff_step,compact-layout-picture,$(MAKE) compact-layout-picture)
	@$(call signoff_step,compact-eco1-walk-edges-fault,$(MAKE) compact-eco1-walk-edges-fault)
	@$(call signoff_step,compact-eco1-walk-error-miss,$(MAKE) walk-error-miss-shown)
	@$(call signoff_step,compact-eco3-layout,$(MAKE) compact-eco3-layout)
	@$(call signoff_step,compact-eco3-handoff,$(MAKE) compact-eco3-handoff)
	@$(call signoff_step,compact-eco3-signoff,$(compact_eco3_signoff_full))
	@$(call signoff_step,compact-eco3-power-tables,$(MAKE) power-tables POWER_RUN=$(BUILD)/signoff/compact_eco3_full)
	@$(call signoff_step,compact-eco3-gate-units,$(MAKE) compact-eco3-gate-units)
	@$(call signoff_step,compact-eco3-spares,$(MAKE) compact-eco3-spares)
	@$(call signoff_step,compact-eco3-spares-fault,$(MAKE) compact-eco3-spares-fault)
	@$(call signoff_step,compact-eco3-check-floorplan,$(MAKE) check-floorplan $(compact_eco3_checks))
	@$(call signoff_step,compact-eco3-measure-clocks,$(MAKE) measure-clocks $(compact_eco3_checks))
	@$(call signoff_step,compact-eco3-measure-cells,$(MAKE) measure-cells $(compact_eco3_checks))
	@$(call signoff_step,compact-eco3-crossing-report,$(MAKE) crossing-report $(compact_eco3_checks))
	@$(call signoff_step,compact-eco3-worst-paths,$(MAKE) worst-paths $(compact_eco3_checks))
	@$(call signoff_step,compact-eco3-reset-path,$(MAKE) compact-eco3-reset-path)
	@$(call signoff_step,compact-eco3-congestion-map,$(MAKE) congestion-map $(compact_eco3_checks))
	@$(call signoff_step,compact-eco3-equiv,$(MAKE) compact-eco3-equiv)
	@$(call signoff_step,compact-eco3-sims,$(MAKE) compact-eco3-sims)
	@$(call signoff_step,compact-eco3-datapath-enable,$(MAKE) datapath-enable)
	@$(call signoff_step,compact-eco3-layout-picture,$(MAKE) compact-eco3-layout-picture)
	@echo "=== summary"; cat $(SIGNOFF_RECORD); ! grep -q '^FAIL' $(SIGNOFF_RECORD)
