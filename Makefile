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
# only when these differ.
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(TOOL_VERSIONS) $(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Environment of a layout stage: $(1) stage, $(2) input database, $(3) constraints
stage_environment = FLOW_STAGE_DIR=$(abspath $(FLOW)/$(1)) FLOW_INPUT=$(abspath $(2)) \
	FLOW_NETLIST=$(abspath $(FLOW)/synth/$(TOP).v) FLOW_SDC=$(abspath $(3))

# From the clock tree on, repair loads SS and FF and ends with hold in shift mode.
repair_environment = FLOW_CORNERS="ss ff" FLOW_SHIFT_SDC=$(abspath $(SDC_SHIFT))

# Figures of a stage in one mode at one corner: $(1) stage, $(2) mode, $(3) corner, $(4) parasitics
define stage_report
@mkdir -p $(FLOW)/$(1)/$(2)_$(3)
export $(call stage_environment,$(1)/$(2)_$(3),$(FLOW)/$(1)/$(1).odb,constraints/$(TOP)_$(2).sdc) FLOW_CORNERS=$(3) \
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

# synthesis
$(FLOW)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(CONJUGATE_TAPS) $(SYNTH_EFFORT))

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth/inputs.sha256
	$(call SYNTHESIZE,$(FLOW)/synth,$(RTL_FILES),CONJUGATE_TAPS=$(CONJUGATE_TAPS),$(SDC_FUNC))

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

# The final database, DEF, netlist and SPEF
$(FLOW)/final/inputs.sha256: FORCE | $(FLOW)/route/route.odb
	$(call content_stamp,$(FLOW)/route/route.odb $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl final.tcl))

$(FLOW)/final/final.odb: $(FLOW)/final/inputs.sha256
	export $(call stage_environment,final,$(FLOW)/route/route.odb,$(SDC_FUNC)) && \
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
include tests/tests.mk

# continuous integration: function checks with coverage and mutants, the flow through global placement with its
# checks, the equivalence proof of that netlist, the early sign-off on its DEF and the own simulations
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: ci signoff-function signoff-early

ci: signoff-function ci-flow check-floorplan equiv signoff-early sims

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: $(FLOW)/global_place/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/global_place/global_place.def --out $(BUILD)/signoff/early

# Hand-off views for the top: GDS, abstract, a timing view for each mode and corner, netlist, SPEF and
# constraints, then the views read back and checked in a fresh session
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(notdir $(SDC_FUNC) $(SDC_SHIFT))) \
	$(HANDOFF_LIBERTY)
handoff_inputs := $(FLOW)/final/final.odb flow/common.tcl flow/handoff.tcl tools/tools.mk

.PHONY: handoff

handoff: $(HANDOFF)/check.txt $(HANDOFF)/sha256.txt

$(HANDOFF)/$(TOP).gds: $(FLOW)/final/$(TOP).gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef: $(HANDOFF)/%: $(FLOW)/final/final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW)/final/$* $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(handoff_inputs)
	@mkdir -p $(HANDOFF_WORK)/abstract
	export HANDOFF_STEP=abstract FLOW_INPUT=$(abspath $<) HANDOFF_LEF=$(abspath $@) \
		HANDOFF_RECORD=$(abspath $(HANDOFF_WORK)/abstract/ports.txt) && \
		$(call LAYOUT,flow/handoff.tcl,$(HANDOFF_WORK)/abstract)

# Each timing view is written in a session with its one corner loaded, since the divided clocks'
# latency mixes corners in a session that holds several.
$(HANDOFF)/$(TOP)_%.lib: $(handoff_inputs) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(HANDOFF_WORK)/$*
	export HANDOFF_STEP=timing FLOW_INPUT=$(abspath $<) FLOW_SPEF=$(abspath $(FLOW)/final/$(TOP).spef) \
		FLOW_SDC=$(abspath constraints/$(TOP)_$(firstword $(subst _, ,$*)).sdc) FLOW_CORNERS=$(lastword $(subst _, ,$*)) \
		HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_LIBERTY=$(abspath $@) && \
		$(call LAYOUT,flow/handoff.tcl,$(HANDOFF_WORK)/$*)
	$(call LAYOUT_LOG_CHECK,$(HANDOFF_WORK)/$*/handoff.log)

# The abstract and the views of each mode, read back: pins, size and obstructions against the layout,
# an arc for every port, and a smaller clock-to-output at FF than at SS
$(HANDOFF)/check.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY) flow/handoff.tcl
	@rm -f $@
	@status=0; for mode in $(HANDOFF_MODES); do \
		mkdir -p $(HANDOFF_WORK)/check_$$mode && rm -f $(HANDOFF_WORK)/check_$$mode/result.txt; \
		( export HANDOFF_STEP=check HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF)) \
			HANDOFF_LEF=$(abspath $(HANDOFF)/$(TOP).lef) HANDOFF_RECORD=$(abspath $(HANDOFF_WORK)/abstract/ports.txt) \
			HANDOFF_RESULT=$(abspath $(HANDOFF_WORK))/check_$$mode/result.txt && \
			$(call OPENROAD_CHECK,flow/handoff.tcl,$(HANDOFF_WORK)/check_$$mode) ) || status=1; \
		if [ -s $(HANDOFF_WORK)/check_$$mode/result.txt ]; then sed "s/^\(PASS\|FAIL\) /\1 $$mode /" \
			$(HANDOFF_WORK)/check_$$mode/result.txt; \
		else echo "FAIL $$mode no result, see $(HANDOFF_WORK)/check_$$mode/handoff.log"; status=1; fi; \
	done > $@.new; cat $@.new; [ $$status -eq 0 ] && ! grep -q '^FAIL' $@.new && mv $@.new $@

$(HANDOFF)/sha256.txt: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $^) > $(notdir $@)

# The README's picture of the layout, drawn from the GDS with the supply grid left out
.PHONY: layout-picture

layout-picture: doc/layout.png

doc/layout.png: $(FLOW)/final/$(TOP).gds flow/layout_picture.py
	@mkdir -p $(BUILD)
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(BUILD)/layout_picture.log)
	@cat $(BUILD)/layout_picture.log

# Full sign-off: every result rebuilt (synthesis through GDS and the hand-off views), the sign-off command,
# then the own checks on the final database, its SPEF and its netlist. The floorplan check keeps its
# placed database, since fillers fill the final rows. Each step runs whatever the steps before it gave,
# and the target fails at the end if one did.
SIGNOFF_RECORD := $(BUILD)/signoff/full_steps.txt
final_checks := CLOCK_DATABASE=$(FLOW)/final/final.odb CLOCK_SPEF=$(FLOW)/final/$(TOP).spef \
	CELL_DATABASE=$(FLOW)/final/final.odb
final_sims := SYNC_NETLIST=$(FLOW)/final/$(TOP).v SCAN_NETLIST=$(FLOW)/final/$(TOP).v

# The command ends with 0 on OPEN and PARTIAL too, so only its closing line SIGNOFF PASS passes.
signoff_full = signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full 2>&1 | tee $(BUILD)/signoff/full.log && \
	tail -n 1 $(BUILD)/signoff/full.log | grep -q '^SIGNOFF PASS'

# Runs a step and records its verdict: $(1) name, $(2) command. Once the layout has failed to build, the
# steps after it are recorded as failed without running, so that none of them judges an older layout.
define signoff_step
echo "=== $(1)"; \
if grep -q '^FAIL layout' $(SIGNOFF_RECORD); then echo "FAIL $(1): not run, the layout did not build" >> $(SIGNOFF_RECORD); \
elif $(2); then echo "PASS $(1)" >> $(SIGNOFF_RECORD); else echo "FAIL $(1)" >> $(SIGNOFF_RECORD); fi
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
	@$(call signoff_step,sims,$(MAKE) -k sims $(final_sims))
	@echo "=== summary"; cat $(SIGNOFF_RECORD); ! grep -q '^FAIL' $(SIGNOFF_RECORD)
