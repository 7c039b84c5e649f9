# Release 2.1: a metal-only ECO on the compact layout, which makes STATUS.WALK_ERROR sticky. The RTL
# patch applies to a copy of release 1.3's patched RTL and the bench patch to a copy of release 1.1's
# bench, both under build/compact_eco1, so that every released level rebuilds as it was. The Makefile
# includes this file after compact/compact.mk.

COMPACT_ECO1 := $(BUILD)/compact_eco1
COMPACT_ECO1_CONFIG := signoff/$(TOP)_compact_eco1.toml
COMPACT_ECO1_DESIGN := $(COMPACT_ECO1)/design.json
COMPACT_ECO1_PATCHES := eco/walk_error.patch $(wildcard eco/walk_error_bench.patch) $(wildcard eco/walk_error_design.patch)

# The patched copy is made again whenever release 1.3's sources, release 1.1's bench or a patch change.
$(COMPACT_ECO1)/source.sha256: FORCE | $(LP_DESIGN)
	$(call content_stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(wildcard $(ECO1)/tb/*.sv) $(COMPACT_ECO1_PATCHES))

$(COMPACT_ECO1_DESIGN): $(COMPACT_ECO1)/source.sha256
	rm -rf $(COMPACT_ECO1)/rtl $(COMPACT_ECO1)/tb $@
	cp -r $(LP)/rtl $(COMPACT_ECO1)/rtl
	cp -r $(ECO1)/tb $(COMPACT_ECO1)/tb
	sed -e 's|build/lp/rtl/|build/compact_eco1/rtl/|' -e 's|build/eco1/tb/|build/compact_eco1/tb/|' $(LP_DESIGN) > $@
	cd $(COMPACT_ECO1) && for patch in $(abspath $(COMPACT_ECO1_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done

COMPACT_ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: compact-eco1-source

compact-eco1-source: $(COMPACT_ECO1_DESIGN)

# The walk error miss of releases 1.0 to 2.0: the bench's walk_status run on release 2.0's RTL, which
# fails, and the same run on the patched RTL, which passes. The file lists come from design.json files
# that a clean build makes only after the makefiles are read, so each runs in a make of its own.
WALK_STATUS_BENCH = $(COMPACT_ECO1)/tb/apb_requester.sv $(COMPACT_ECO1)/tb/awg_channel_tb.sv

.PHONY: walk-error-miss walk-error-miss-run compact-eco1-walk-status compact-eco1-walk-status-run

walk-error-miss: $(COMPACT_ECO1_DESIGN) $(LP_DESIGN)
	$(MAKE) walk-error-miss-run

walk-error-miss-run: $(CELL_COPIES)
	@$(call run_harness,$(COMPACT_ECO1)/sims/walk_error_miss,awg_channel_tb,$(LP_RTL_FILES) $(CELL_MODELS) \
		$(MACRO_MODELS) $(WALK_STATUS_BENCH),,,+test=walk_status,BENCH PASS)

compact-eco1-walk-status: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco1-walk-status-run

compact-eco1-walk-status-run: $(CELL_COPIES)
	@$(call run_harness,$(COMPACT_ECO1)/sims/walk_status,awg_channel_tb,$(COMPACT_ECO1_RTL_FILES) $(CELL_MODELS) \
		$(MACRO_MODELS) $(WALK_STATUS_BENCH),,,+test=walk_status,BENCH PASS)

# Synthesis of the patched RTL with release 1.3's script, constraints and gating setting. Its netlist
# stands for the patched design in the sign-off's equivalence check, and the plan counts the changed
# cones from it.
compact_eco1_synth_variables = FLOW=$(COMPACT_ECO1)/flow SYNTH_CLOCK_GATING="$(LP_CLOCK_GATING)" \
	RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO1_DESIGN)"))["files"]))')"

.PHONY: compact-eco1-synth

compact-eco1-synth: $(COMPACT_ECO1_DESIGN)
	$(MAKE) synth $(compact_eco1_synth_variables)

# The change on release 2.0's final database: spare pins rewired, used flops on clock leaves, only the
# touched nets routed again, then the flow's final stage, the GDS and the figures of each mode and corner.
COMPACT_ECO1_START := $(COMPACT_FLOW)/final/final.odb
COMPACT_ECO1_MAPPING := eco/walk_error_eco.tcl
COMPACT_ECO1_ROUTE := $(COMPACT_ECO1)/route
COMPACT_ECO1_FINAL := $(COMPACT_ECO1)/final

# $(1) stage folder, $(2) input database, $(3) SDC
compact_eco1_environment = FLOW_STAGE_DIR=$(abspath $(1)) FLOW_INPUT=$(abspath $(2)) FLOW_SDC=$(abspath $(3)) \
	FLOW_NETLIST=$(abspath $(COMPACT_FLOW)/synth/$(TOP).v) FLOW_SETTINGS=$(abspath $(COMPACT_SETTINGS))

$(COMPACT_ECO1_ROUTE)/inputs.sha256: FORCE
	$(call content_stamp,$(COMPACT_ECO1_START) $(COMPACT_ECO1_MAPPING) $(SDC_FUNC) $(COMPACT_SETTINGS) tools/tools.mk \
		$(addprefix flow/,common.tcl eco_spare.tcl))

$(COMPACT_ECO1_ROUTE)/eco_spare.odb: $(COMPACT_ECO1_ROUTE)/inputs.sha256
	export $(call compact_eco1_environment,$(COMPACT_ECO1_ROUTE),$(COMPACT_ECO1_START),$(SDC_FUNC)) \
		ECO_MAPPING=$(abspath $(COMPACT_ECO1_MAPPING)) && $(call LAYOUT,flow/eco_spare.tcl,$(COMPACT_ECO1_ROUTE))
	$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_ROUTE)/eco_spare.log)

$(COMPACT_ECO1_FINAL)/inputs.sha256: FORCE | $(COMPACT_ECO1_ROUTE)/eco_spare.odb
	$(call content_stamp,$(COMPACT_ECO1_ROUTE)/eco_spare.odb $(SDC_FUNC) $(COMPACT_SETTINGS) tools/tools.mk \
		$(addprefix flow/,common.tcl final.tcl))

$(COMPACT_ECO1_FINAL)/final.odb: $(COMPACT_ECO1_FINAL)/inputs.sha256
	export $(call compact_eco1_environment,$(COMPACT_ECO1_FINAL),$(COMPACT_ECO1_ROUTE)/eco_spare.odb,$(SDC_FUNC)) && \
		$(call LAYOUT,flow/final.tcl,$(COMPACT_ECO1_FINAL))
	$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_FINAL)/final.log)

$(COMPACT_ECO1_FINAL)/gds.sha256: FORCE | $(COMPACT_ECO1_FINAL)/final.odb
	$(call content_stamp,$(COMPACT_ECO1_FINAL)/final.def flow/merge_gds.py tools/tools.mk)

$(COMPACT_ECO1_FINAL)/$(TOP).gds: $(COMPACT_ECO1_FINAL)/gds.sha256
	$(call MERGE_GDS,$(COMPACT_ECO1_FINAL)/final.def,$@,$(MACRO_MASTERS))

$(COMPACT_ECO1_FINAL)/figures.sha256: FORCE | $(COMPACT_ECO1_FINAL)/final.odb
	$(call content_stamp,$(COMPACT_ECO1_FINAL)/final.odb $(report_inputs))

# Figures in one mode at one corner: $(1) mode, $(2) corner
define compact_eco1_report
@mkdir -p $(COMPACT_ECO1_FINAL)/$(1)_$(2)
export $(call compact_eco1_environment,$(COMPACT_ECO1_FINAL)/$(1)_$(2),$(COMPACT_ECO1_FINAL)/final.odb,constraints/$(TOP)_$(1).sdc) \
	FLOW_CORNERS=$(2) FLOW_PARASITICS=extracted FLOW_REPORT=$(abspath $(COMPACT_ECO1_FINAL)/$(1)_$(2)/report.txt) && \
	$(call LAYOUT,flow/report.tcl,$(COMPACT_ECO1_FINAL)/$(1)_$(2))
$(call LAYOUT_LOG_CHECK,$(COMPACT_ECO1_FINAL)/$(1)_$(2)/report.log)
endef

$(COMPACT_ECO1_FINAL)/figures.txt: $(COMPACT_ECO1_FINAL)/figures.sha256
	$(call compact_eco1_report,func,ss)
	$(call compact_eco1_report,func,tt)
	$(call compact_eco1_report,func,ff)
	$(call compact_eco1_report,shift,ss)
	$(call compact_eco1_report,shift,ff)
	@for report in func_ss func_tt func_ff shift_ss shift_ff; do echo "# $$report"; \
		cat $(COMPACT_ECO1_FINAL)/$$report/report.txt; done > $@

.PHONY: compact-eco1-layout compact-eco1-layout-run compact-eco1-route

# Release 2.0's layout is built first, in a make of its own.
compact-eco1-layout: $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-layout
	$(MAKE) compact-eco1-synth
	$(MAKE) compact-eco1-layout-run

compact-eco1-layout-run: $(COMPACT_ECO1_FINAL)/final.odb $(COMPACT_ECO1_FINAL)/figures.txt $(COMPACT_ECO1_FINAL)/$(TOP).gds

compact-eco1-route: $(COMPACT_ECO1_ROUTE)/eco_spare.odb
