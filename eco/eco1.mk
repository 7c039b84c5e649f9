# First functional ECO on the released layout. The patches in eco/ apply to a copy of the frozen RTL, bench
# and design.json under build/eco1, so that rtl/, tb/ and the 1.0 flow stay as released. The Makefile
# includes this file after its own variables.

ECO1 := $(BUILD)/eco1
ECO1_PATCHES := eco/bridge.patch eco/design.patch $(wildcard eco/bench.patch)
ECO1_DESIGN := $(ECO1)/design.json
ECO1_CONFIG := signoff/$(TOP)_eco1.toml

# The patched copy is made again whenever the frozen sources or a patch change in content.
$(ECO1)/source.sha256: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) design.json $(ECO1_PATCHES))

$(ECO1_DESIGN): $(ECO1)/source.sha256
	rm -rf $(ECO1)/rtl $(ECO1)/tb $@
	cp -r rtl tb design.json $(ECO1)/
	cd $(ECO1) && for patch in $(abspath $(ECO1_PATCHES)); do patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done

ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco1-source

eco1-source: $(ECO1_DESIGN)

# The testbench's stopped run on the patched RTL, in the simulator
ECO1_STOPPED_FILES = $(ECO1_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(ECO1)/tb/apb_requester.sv $(ECO1)/tb/awg_channel_tb.sv

.PHONY: eco1-stopped-access

eco1-stopped-access: $(ECO1_DESIGN) $(CELL_COPIES)
	@$(call run_harness,$(ECO1)/sims/stopped_access,awg_channel_tb,$(ECO1_STOPPED_FILES),,,+test=stopped,BENCH PASS)

# Synthesis of the patched RTL, with the script, constraints and settings of release 1.0
$(ECO1)/synth/inputs.sha256: FORCE | $(ECO1_DESIGN)
	$(call content_stamp,$(ECO1_DESIGN) $(ECO1_RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(CONJUGATE_TAPS) $(SYNTH_EFFORT))

$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha256
	$(call SYNTHESIZE,$(ECO1)/synth,$(ECO1_RTL_FILES),CONJUGATE_TAPS=$(CONJUGATE_TAPS),$(SDC_FUNC))

.PHONY: eco1-synth

eco1-synth: $(ECO1)/synth/$(TOP).v

# The ECO on the released database: cones, edits and incremental routing, then the final step of the
# flow. It starts from the released final database and the parasitics of its whole sign-off run.
ECO1_START := $(FLOW)/final/final.odb
ECO1_START_SPEF := $(BUILD)/signoff/full/parasitics
ECO1_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)
ECO1_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addsuffix .lef,$(MACRO_MASTERS)))

# The cones, and the same edits on the released synthesis netlist: the patched netlist that the changed
# layout implements, which the ECO's sign-off compares the layout with.
ECO1_PATCHED := $(ECO1)/synth/$(TOP)_patched.v

$(ECO1)/cones/cones.tcl $(ECO1_PATCHED) &: $(ECO1)/synth/$(TOP).v $(FLOW)/final/$(TOP).v $(FLOW)/synth/$(TOP).v \
		flow/eco_cones.py
	@mkdir -p $(ECO1)/cones
	python3 flow/eco_cones.py --netlist $< --released $(FLOW)/final/$(TOP).v --lef $(ECO1_LEF) \
		--tcl $(ECO1)/cones/cones.tcl --record $(ECO1)/cones/cones.txt --base $(FLOW)/synth/$(TOP).v \
		--patched $(ECO1_PATCHED) --liberty $(ECO1_LIBERTY)

$(ECO1)/route/inputs.sha256: FORCE | $(ECO1)/cones/cones.tcl $(ECO1_START)
	@test -f $(ECO1_START_SPEF)/SS.spef -a -f $(ECO1_START_SPEF)/FF.spef || \
		{ echo "the ECO starts from the released layout's sign-off parasitics in $(ECO1_START_SPEF): run its sign-off first"; exit 1; }
	$(call content_stamp,$(ECO1_START) $(ECO1_START_SPEF)/SS.spef $(ECO1_START_SPEF)/FF.spef $(ECO1)/cones/cones.tcl \
		$(FLOW)/global_place/scan_chains.txt $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk flow/common.tcl flow/eco1.tcl)

$(ECO1)/route/eco1.odb: $(ECO1)/route/inputs.sha256
	export $(call stage_environment,../eco1/route,$(ECO1_START),$(SDC_FUNC)) FLOW_CORNERS="ss ff" \
		FLOW_STAGE_DIR=$(abspath $(ECO1)/route) FLOW_SHIFT_SDC=$(abspath $(SDC_SHIFT)) ECO_SPEF_DIR=$(abspath $(ECO1_START_SPEF)) \
		ECO_CONES=$(abspath $(ECO1)/cones/cones.tcl) ECO_SCAN_RECORD=$(abspath $(FLOW)/global_place/scan_chains.txt) && \
		$(call LAYOUT,flow/eco1.tcl,$(ECO1)/route)
	$(call LAYOUT_LOG_CHECK,$(ECO1)/route/eco1.log)

.PHONY: eco1-route

eco1-route: $(ECO1)/route/eco1.odb

# The final step of the flow on the changed database: fillers, netlist, extracted parasitics, GDS, figures
ECO1_FINAL := $(ECO1)/final

$(ECO1_FINAL)/inputs.sha256: FORCE | $(ECO1)/route/eco1.odb
	$(call content_stamp,$(ECO1)/route/eco1.odb $(SDC_FUNC) tools/tools.mk $(addprefix flow/,common.tcl final.tcl))

$(ECO1_FINAL)/final.odb: $(ECO1_FINAL)/inputs.sha256
	export $(call stage_environment,../eco1/final,$(ECO1)/route/eco1.odb,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/final.tcl,$(ECO1_FINAL))
	$(call LAYOUT_LOG_CHECK,$(ECO1_FINAL)/final.log)

$(ECO1_FINAL)/gds.sha256: FORCE | $(ECO1_FINAL)/final.odb
	$(call content_stamp,$(ECO1_FINAL)/final.def flow/merge_gds.py tools/tools.mk)

$(ECO1_FINAL)/$(TOP).gds: $(ECO1_FINAL)/gds.sha256
	$(call MERGE_GDS,$(ECO1_FINAL)/final.def,$@,$(MACRO_MASTERS))

$(ECO1_FINAL)/figures.sha256: FORCE | $(ECO1_FINAL)/final.odb
	$(call content_stamp,$(ECO1_FINAL)/final.odb $(report_inputs))

# Figures in one mode at one corner, as for the released stages: $(1) mode, $(2) corner
define eco1_report
@mkdir -p $(ECO1_FINAL)/$(1)_$(2)
export $(call stage_environment,../eco1/final/$(1)_$(2),$(ECO1_FINAL)/final.odb,constraints/$(TOP)_$(1).sdc) \
	FLOW_STAGE_DIR=$(abspath $(ECO1_FINAL)/$(1)_$(2)) FLOW_CORNERS=$(2) FLOW_PARASITICS=extracted \
	FLOW_REPORT=$(abspath $(ECO1_FINAL)/$(1)_$(2)/report.txt) && $(call LAYOUT,flow/report.tcl,$(ECO1_FINAL)/$(1)_$(2))
$(call LAYOUT_LOG_CHECK,$(ECO1_FINAL)/$(1)_$(2)/report.log)
endef

$(ECO1_FINAL)/figures.txt: $(ECO1_FINAL)/figures.sha256
	$(call eco1_report,func,ss)
	$(call eco1_report,func,tt)
	$(call eco1_report,func,ff)
	$(call eco1_report,shift,ss)
	$(call eco1_report,shift,ff)
	@for report in func_ss func_tt func_ff shift_ss shift_ff; do echo "# $$report"; cat $(ECO1_FINAL)/$$report/report.txt; done > $@

.PHONY: eco1-final eco1-gds

eco1-final: $(ECO1_FINAL)/final.odb $(ECO1_FINAL)/figures.txt
eco1-gds: $(ECO1_FINAL)/$(TOP).gds

# Hand-off views of the changed layout, made and checked by the release's own hand-off rules
ECO1_HANDOFF := $(ECO1)/handoff

.PHONY: eco1-layout eco1-handoff

eco1-layout: eco1-synth $(ECO1_PATCHED) eco1-final eco1-gds

eco1-handoff: eco1-layout
	$(MAKE) handoff HANDOFF=$(ECO1_HANDOFF) HANDOFF_LAYOUT=$(ECO1_FINAL) HANDOFF_TARGET=eco1-handoff

# Picture of the changed layout, drawn as release 1.0's is
.PHONY: eco1-layout-picture

eco1-layout-picture: runs/eco1-layout.png

runs/eco1-layout.png: $(ECO1_FINAL)/$(TOP).gds flow/layout_picture.py
	$(call LAYOUT_PICTURE,$<,$@,$(MACRO_MASTERS),$(ECO1)/layout_picture.log)
	@cat $(ECO1)/layout_picture.log

# The own checks and simulations on the changed layout and the patched RTL, each in folders of their own
eco1_checks := CHECKS=$(ECO1)/checks CLOCK_DATABASE=$(ECO1_FINAL)/final.odb CLOCK_SPEF=$(ECO1_FINAL)/$(TOP).spef \
	CELL_DATABASE=$(ECO1_FINAL)/final.odb FLOORPLAN_DATABASE=$(ECO1)/route/eco1.odb FLOORPLAN_LEAVE_OUT=utilization \
	FLOORPLAN_LEAVE_OUT_REASON="the ECO keeps the released floorplan and placement, whose placed database the release checks" \
	WORST_PATH_DATABASE=$(ECO1_FINAL)/final.odb WORST_PATH_SPEF=$(ECO1_FINAL)/$(TOP).spef
eco1_sims = RTL_FILES="$(ECO1_RTL_FILES)" SIMS=$(ECO1)/sims SYNC_NETLIST=$(ECO1_FINAL)/$(TOP).v \
	SCAN_NETLIST=$(ECO1_FINAL)/$(TOP).v SCAN_RECORD=$(ECO1)/route/scan_chains.txt

# The simulations on the patched RTL and the changed netlist. The file list comes from the patched
# design.json, which a clean build makes only after this file was read, so they run in a make of their own.
.PHONY: eco1-sims

eco1-sims: $(ECO1_DESIGN)
	$(MAKE) eco1-sims-run

.PHONY: eco1-sims-run

eco1-sims-run:
	$(MAKE) -k sims eco1-stopped-access $(eco1_sims)
