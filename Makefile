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

.PHONY: synth floorplan global_place place cts ci-flow picture FORCE
.DELETE_ON_ERROR:

synth: $(FLOW)/synth/$(TOP).v $(FLOW)/synth/cells_by_unit.txt
floorplan: $(FLOW)/floorplan/floorplan.odb
global_place: $(FLOW)/global_place/global_place.odb
place: $(FLOW)/place/place.odb
cts: $(FLOW)/cts/cts.odb
picture: $(FLOW)/cts/cts.png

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
		global_place.tcl scan_stitch.tcl report_stage.tcl))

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
	$(call content_stamp,$(FLOW)/place/place.odb $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl cts.tcl \
		report_stage.tcl))

$(FLOW)/cts/cts.odb: $(FLOW)/cts/inputs.sha256
	export $(call stage_environment,cts,$(FLOW)/place/place.odb,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/cts.tcl,$(FLOW)/cts)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/cts/cts.log)

$(FLOW)/cts/cts.png: $(FLOW)/cts/cts.odb flow/picture.tcl
	$(call PICTURE,$(FLOW)/cts/cts.def,$@)

# CI: through global placement with the chains stitched, then both modes' constraints and the supplies
# checked on that database
ci-flow: $(FLOW)/global_place/global_place.odb
	@mkdir -p $(FLOW)/check/func $(FLOW)/check/shift
	export $(call stage_environment,check/func,$<,$(SDC_FUNC)) && $(call LAYOUT,flow/check.tcl,$(FLOW)/check/func)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/check/func/check.log)
	export $(call stage_environment,check/shift,$<,$(SDC_SHIFT)) && $(call LAYOUT,flow/check.tcl,$(FLOW)/check/shift)
	$(call LAYOUT_LOG_CHECK,$(FLOW)/check/shift/check.log)

FORCE:

include scripts/checks.mk
include tests/tests.mk

# continuous integration: function checks with mutants, the flow through global placement with its
# checks, the equivalence proof of that netlist, the early sign-off on its DEF and the own simulations
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: ci signoff-function signoff-early

ci: signoff-function ci-flow check-floorplan equiv signoff-early sims

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

signoff-early: $(FLOW)/global_place/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/global_place/global_place.def --out $(BUILD)/signoff/early
