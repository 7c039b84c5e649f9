# The project's own checks and measurements on the layout databases. The Makefile includes this file.

CHECKS := $(BUILD)/checks
CHECK_CORNERS := ss tt ff
FLOORPLAN_DATABASE ?= $(FLOW)/global_place/global_place.odb
FLOORPLAN_LEAVE_OUT ?=
FLOORPLAN_LEAVE_OUT_REASON ?=
SCAN_EXCLUSIONS ?= scripts/scan_exclusions.txt
FLOORPLAN_UTILIZATION_MEASURED ?=
CLOCK_DATABASE ?= $(FLOW)/cts/cts.odb
CLOCK_SPEF ?=
CELL_DATABASE ?= $(CLOCK_DATABASE)
SLVT_LIMIT ?= 32
MEASURE_CLOCKS_OPTIONS ?=

CLOCK_TABLES := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/timing/$(mode)_$(corner).tsv))
CROSSING_TABLES := $(CHECKS)/timing/func_ss.tsv $(CHECKS)/timing/func_ff.tsv

# A change's own crossings to pclk, with their reason, where a level names them
CROSSING_ASYNCHRONOUS ?=
CROSSING_ASYNCHRONOUS_REASON ?=
crossing_asynchronous = $(if $(CROSSING_ASYNCHRONOUS),--asynchronous $(CROSSING_ASYNCHRONOUS) \
	--asynchronous-reason "$(CROSSING_ASYNCHRONOUS_REASON)")

.PHONY: checks check-floorplan check-floorplan-fault measure-clocks measure-cells crossing-report

checks: check-floorplan measure-clocks measure-cells

# The checks run the layout tool on four threads. Private, so that a stage rebuilt on their account
# keeps its own count.
check-floorplan check-floorplan-fault measure-cells $(CLOCK_TABLES): private LAYOUT_THREADS := 4

# Runs the layout tool on a script in a folder of its own and shows the result file, which must be
# there: $(1) script, $(2) folder, $(3) result file
define run_check
rm -f $(3); mkdir -p $(2); \
	( $(call LAYOUT,$(1),$(2)) ); status=$$?; \
	if [ -s $(3) ]; then cat $(3); else echo "FAIL no result, see $(2)/$(basename $(notdir $(1))).log"; status=1; fi; \
	exit $$status
endef

# floorplan and scan targets: $(1) database, $(2) layout scripts, $(3) folder
floorplan_environment = export CHECK_DATABASE=$(abspath $(1)) CHECK_FLOW_DIR=$(abspath $(2)) \
	CHECK_SCAN_EXCLUSIONS=$(abspath $(SCAN_EXCLUSIONS)) CHECK_RESULT=$(abspath $(3))/result.txt \
	CHECK_LEAVE_OUT="$(FLOORPLAN_LEAVE_OUT)" CHECK_LEAVE_OUT_REASON="$(FLOORPLAN_LEAVE_OUT_REASON)" \
	CHECK_UTILIZATION_MEASURED="$(FLOORPLAN_UTILIZATION_MEASURED)"

check-floorplan: $(FLOORPLAN_DATABASE)
	@$(call floorplan_environment,$<,flow,$(CHECKS)/floorplan) && \
	$(call run_check,scripts/check_floorplan.tcl,$(CHECKS)/floorplan,$(CHECKS)/floorplan/result.txt)

# The check must fail on a copy of the database with an amplitude bank turned to R180, and on a copy of
# the layout scripts with the utilization set to 60%. Each must fail on its own target and pass the rest.
FAULT := $(CHECKS)/fault
check-floorplan-fault: $(FLOORPLAN_DATABASE)
	@rm -rf $(FAULT) && mkdir -p $(FAULT)/rotated $(FAULT)/utilization
	@export CHECK_DATABASE=$(abspath $<) CHECK_FAULT_DATABASE=$(abspath $(FAULT))/rotated.odb && \
		( $(call LAYOUT,scripts/rotate_macro.tcl,$(FAULT)) )
	@$(call floorplan_environment,$(FAULT)/rotated.odb,flow,$(FAULT)/rotated) && \
		if ( $(call run_check,scripts/check_floorplan.tcl,$(FAULT)/rotated,$(FAULT)/rotated/result.txt) ); then \
		echo "check-floorplan-fault: the rotated bank passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(FAULT)/rotated/result.txt)" = 1 && grep -q '^FAIL macro_placement .*u_amplitude_0/u_macro is R180' $(FAULT)/rotated/result.txt
	@cp -r flow $(FAULT)/flow && sed -i 's/^\(\s*set utilization\) 0\.56$$/\1 0.60/' $(FAULT)/flow/floorplan.tcl
	@grep -q '^\s*set utilization 0.60$$' $(FAULT)/flow/floorplan.tcl
	@$(call floorplan_environment,$<,$(FAULT)/flow,$(FAULT)/utilization) && \
		if ( $(call run_check,scripts/check_floorplan.tcl,$(FAULT)/utilization,$(FAULT)/utilization/result.txt) ); then \
		echo "check-floorplan-fault: the changed utilization passed"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(FAULT)/utilization/result.txt)" = 1 && grep -q '^FAIL utilization .*setting 0.60' $(FAULT)/utilization/result.txt
	@echo "check-floorplan-fault: both bad inputs failed as expected"

# Clock tables, one for each mode and corner. They are made afresh on every call, since the database
# and SPEF are chosen by variable.
clock_environment = export CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath $(3)) \
	CHECK_DATABASE=$(abspath $(CLOCK_DATABASE)) CHECK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	CHECK_OUTPUT=$(abspath $@)

$(CHECKS)/timing/func_%.tsv: FORCE | $(CLOCK_DATABASE)
	@rm -f $@ && mkdir -p $(CHECKS)/timing/func_$*
	@$(call clock_environment,func,$*,$(SDC_FUNC)) && ( $(call LAYOUT,scripts/clock_timing.tcl,$(CHECKS)/timing/func_$*) )

$(CHECKS)/timing/shift_%.tsv: FORCE | $(CLOCK_DATABASE)
	@rm -f $@ && mkdir -p $(CHECKS)/timing/shift_$*
	@$(call clock_environment,shift,$*,$(SDC_SHIFT)) && ( $(call LAYOUT,scripts/clock_timing.tcl,$(CHECKS)/timing/shift_$*) )

measure-clocks: $(CLOCK_TABLES)
	@python3 scripts/measure_clocks.py $(MEASURE_CLOCKS_OPTIONS) $^ > $(CHECKS)/clocks.txt; status=$$?; \
		cat $(CHECKS)/clocks.txt; exit $$status

measure-cells: | $(CELL_DATABASE)
	@export CHECK_DATABASE=$(abspath $(CELL_DATABASE)) CHECK_SLVT_LIMIT=$(SLVT_LIMIT) \
		CHECK_RESULT=$(abspath $(CHECKS))/cells/result.txt && \
	$(call run_check,scripts/measure_cells.tcl,$(CHECKS)/cells,$(CHECKS)/cells/result.txt)

crossing-report: $(CROSSING_TABLES) $(CROSSING_ASYNCHRONOUS)
	python3 scripts/crossing_report.py --template scripts/crossing_report.rst.in --constraints $(SDC_FUNC) \
		$(crossing_asynchronous) --output $(CHECKS)/crossing_report.rst $(CROSSING_TABLES)

# Worst paths of each clock and the port margins of the final layout, one session for each mode and
# corner: setup at SS, hold at FF.
WORST_PATHS := $(CHECKS)/worst_paths
WORST_PATH_DATABASE ?= $(FLOW)/final/final.odb
WORST_PATH_SPEF ?= $(FLOW)/final/$(TOP).spef
WORST_PATH_TABLES := $(foreach session,func_ss func_ff shift_ss shift_ff,$(WORST_PATHS)/$(session).tsv)

.PHONY: worst-paths worst-paths-fault congestion-map

$(WORST_PATH_TABLES) worst-paths-fault congestion-map: private LAYOUT_THREADS := 4

# $(1) mode, $(2) corner, $(3) constraints, $(4) table
worst_path_environment = export CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath $(3)) \
	CHECK_DATABASE=$(abspath $(WORST_PATH_DATABASE)) CHECK_SPEF=$(abspath $(WORST_PATH_SPEF)) CHECK_OUTPUT=$(abspath $(4))

$(WORST_PATHS)/%.tsv: FORCE | $(WORST_PATH_DATABASE) $(WORST_PATH_SPEF)
	@rm -f $@ && mkdir -p $(WORST_PATHS)/$*
	@$(call worst_path_environment,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(call sdc_of_mode,$(firstword $(subst _, ,$*))),$@) && \
		( $(call LAYOUT,scripts/worst_paths.tcl,$(WORST_PATHS)/$*) ) || \
		{ echo "FAIL worst paths $*, see $(WORST_PATHS)/$*/worst_paths.log"; exit 1; }
	@test -s $@

# Five paths for each of the four functional clocks and scan_clk, at SS and at FF, and every port group
# in both: 14 sections, 50 paths and 16 port lines.
worst-paths: $(WORST_PATH_TABLES)
	@cat $^ > $(WORST_PATHS)/worst_paths.tsv
	@test "$$(awk -F'\t' '$$1 == "section" { s++ } $$1 == "path" && $$2 ~ /^-?[0-9]/ { p++ } \
		$$1 == "port" && $$3 ~ /^-?[0-9]/ { q++ } END { print s + 0, p + 0, q + 0 }' $(WORST_PATHS)/worst_paths.tsv)" = "14 50 16" || \
		{ echo "FAIL worst paths: sections, paths or port lines missing in $(WORST_PATHS)/worst_paths.tsv"; exit 1; }
	@cat $(WORST_PATHS)/worst_paths.tsv

# The table must fail on a copy of the functional constraints without clk_h, whose section is then
# missing, and write nothing.
worst-paths-fault: | $(WORST_PATH_DATABASE) $(WORST_PATH_SPEF)
	@rm -rf $(WORST_PATHS)/fault && mkdir -p $(WORST_PATHS)/fault
	@sed -e 's/{clk_dac clk_h clk_q}/{clk_dac clk_q}/' -e '/-name clk_h /,+1d' -e '/clk_h/d' $(SDC_FUNC) \
		> $(WORST_PATHS)/fault/no_clk_h.sdc
	@! grep -q clk_h $(WORST_PATHS)/fault/no_clk_h.sdc
	@$(call worst_path_environment,func,ss,$(WORST_PATHS)/fault/no_clk_h.sdc,$(WORST_PATHS)/fault/func_ss.tsv) && \
		if ( $(call LAYOUT,scripts/worst_paths.tcl,$(WORST_PATHS)/fault) ); then \
		echo "worst-paths-fault: the constraints without clk_h passed"; exit 1; fi
	@grep -q 'clock clk_h is not defined' $(WORST_PATHS)/fault/worst_paths.log && test ! -e $(WORST_PATHS)/fault/func_ss.tsv
	@echo "worst-paths-fault: the constraints without clk_h failed as expected"

# Congestion of global routing on the clock-tree DEF, which is the router's input, with the route stage's
# layers and adjustments. OpenROAD routes and draws it, since the layout tool draws no picture.
CONGESTION := $(CHECKS)/congestion
CONGESTION_DEF ?= $(FLOW)/cts/cts.def

congestion-map: | $(CONGESTION_DEF)
	@rm -f $(addprefix $(CONGESTION)/,congestion.png regions.txt overflow.rpt) && mkdir -p $(CONGESTION)
	@export CONGESTION_DEF=$(abspath $(CONGESTION_DEF)) CONGESTION_SDC=$(abspath $(SDC_FUNC)) \
		CONGESTION_OUT=$(abspath $(CONGESTION)) QT_QPA_PLATFORM=offscreen && \
		( $(call OPENROAD_CHECK,scripts/congestion_map.tcl,$(CONGESTION)) ) || \
		{ echo "FAIL congestion map, see $(CONGESTION)/congestion_map.log"; exit 1; }
	@test -s $(CONGESTION)/congestion.png && test -s $(CONGESTION)/regions.txt
	@cat $(CONGESTION)/regions.txt
	@ls -l $(CONGESTION)/congestion.png

# Power of a sign-off run by class, unit and clock domain, with the register groups that are clocked
# while they hold: POWER_RUN is the run's folder (with power/, activity/, layout/final.def and
# report.json), POWER_TABLES the result file.
POWER_RUN ?= $(BUILD)/signoff/full
POWER_TABLES ?= $(POWER_RUN)/power_tables.txt

.PHONY: power-tables

power-tables: private LAYOUT_THREADS := 4
power-tables:
	@test -s $(POWER_RUN)/power/instances.tsv -a -s $(POWER_RUN)/layout/final.def || \
		{ echo "FAIL power-tables: no power report or layout in $(POWER_RUN)"; exit 1; }
	@mkdir -p $(POWER_RUN)/domains
	@export CHECK_FLOW_DIR=$(abspath flow) CHECK_DATABASE=$(abspath $(POWER_RUN))/layout/final.def \
		CHECK_SDC=$(abspath $(SDC_FUNC)) CHECK_OUTPUT=$(abspath $(POWER_RUN))/domains/domains.tsv && \
		( $(call LAYOUT,scripts/power_domains.tcl,$(POWER_RUN)/domains) )
	python3 scripts/power_tables.py --instances $(POWER_RUN)/power/instances.tsv \
		--domains $(POWER_RUN)/domains/domains.tsv --report $(POWER_RUN)/report.json \
		--activity $(POWER_RUN)/activity/activity.tcl > $(POWER_TABLES)
	@cat $(POWER_TABLES)
