# How each flow step calls synthesis (gatesyn), layout (laypnr), simulation (Poppy) and equivalence
# (eqcheck). The Makefile includes this file and names none of the tools itself.

SYNTH_THREADS := 8
LAYOUT_THREADS := 8
SYNTH_EFFORT ?= medium

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# $(1) output folder, $(2) RTL files, $(3) top parameters, $(4) constraints
define SYNTHESIZE
cd $(1) && SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_RTL="$(abspath $(2))" SYNTH_PARAMETERS="$(3)" \
	SYNTH_SDC=$(abspath $(4)) gatesyn $(abspath tools/synth.tcl) > synth.log 2>&1
endef

# $(1) stage script, $(2) stage folder; the environment of the stage is set by the caller
define LAYOUT
cd $(2) && laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(basename $(notdir $(1))).log \
	$(abspath $(1)) > /dev/null
endef

# Fails when the timer met a constraint whose object list matched nothing: a name not found (STA-0363
# to STA-0367) or an exception left with an empty list (STA-0473).
define LAYOUT_LOG_CHECK
! grep -E 'STA-036[3-7]|STA-0473' $(1)
endef

# $(1) DEF, $(2) picture; OpenROAD draws it, since the layout tool has no picture of its own
define PICTURE
PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit $(abspath flow/picture.tcl) > $(basename $(2))_picture.log 2>&1
endef

# $(1) DEF, $(2) GDS, $(3) macro masters; KLayout merges the kit's cell layouts into the routed DEF
define MERGE_GDS
klayout -zz -rd def_file=$(abspath $(1)) -rd gds_file=$(abspath $(2)) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	-rd macros="$(3)" -r $(abspath flow/merge_gds.py) > $(basename $(2))_merge.log 2>&1
endef

# $(1) file list, $(2) testbench top, $(3) seed
define SIMULATE
poppy sim -f $(1) --top $(2) --seed $(3)
endef

# $(1) folder that holds the job, $(2) job file
define EQUIVALENCE
cd $(1) && eqcheck --config $(2)
endef

# The project's own simulations, four-state and without timing, on four threads: $(1) file list,
# $(2) top, $(3) defines, $(4) include folders, $(5) plusargs, $(6) log
define SIMULATE_HARNESS
poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
	$(addprefix +define+,$(3)) $(addprefix +incdir+,$(4)) $(5) > $(6) 2>&1
endef
