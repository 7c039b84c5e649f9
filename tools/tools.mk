# How each flow step calls synthesis (gatesyn), layout (laypnr), simulation (Poppy) and equivalence
# (eqcheck). The Makefile includes this file and names none of the tools itself.

SYNTH_THREADS := 8
LAYOUT_THREADS := 8
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATING ?=

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# $(1) output folder, $(2) RTL files, $(3) top parameters, $(4) constraints
define SYNTHESIZE
cd $(1) && SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATING="$(SYNTH_CLOCK_GATING)" SYNTH_RTL="$(abspath $(2))" SYNTH_PARAMETERS="$(3)" \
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

# Equivalence setup: the SS libraries that synthesis reads, every clock port, and scan held off. The
# scan outputs leave the reference, since the RTL ties them low and the layout stitches the chains to them.
EQUIVALENCE_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(EQUIVALENCE_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIVALENCE_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQUIVALENCE_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach macro,fakeram_256x64 fakeram_32x46 fakeregfile_64x64,$(EQUIVALENCE_KIT_LIB)/$(macro).lib)
EQUIVALENCE_CLOCKS := clk_dac pclk scan_clk
EQUIVALENCE_CONSTANTS := scan_en=0
EQUIVALENCE_REMOVED_PORTS := scan_out
EQUIVALENCE_THREADS := 8
EQUIVALENCE_BUDGET_S := 300

# $(1) reference file, $(2) RTL files, $(3) top parameters
define EQUIVALENCE_REFERENCE
gatesyn ref --top $(TOP) $(addprefix -G ,$(3)) $(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) \
	$(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --findings $(basename $(1)).findings \
	-o $(1) $(2) > $(basename $(1)).log 2>&1
endef

# $(1) working folder, taken by its real path, $(2) reference, $(3) netlist, $(4) stages folder of
# synthesis, $(5) scope of a changed gate for the failing run, or empty
define EQUIVALENCE_JOB
python3 tools/equivalence_job.py --folder $(1) --top $(TOP) --reference $(2) --netlist $(3) --stages $(4) \
	--liberty $(EQUIVALENCE_LIBRARIES) --clock $(EQUIVALENCE_CLOCKS) --constant $(EQUIVALENCE_CONSTANTS) \
	--threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S) $(if $(5),--fault $(5))
endef

# eqcheck ends 0 for a proof, 1 for a difference, 2 for no answer and 3 to 5 for a refused or failed run.
EQUIVALENCE_DIFFERENCE_EXIT := 1

# The project's own simulations, four-state and without timing, on four threads: $(1) file list,
# $(2) top, $(3) defines, $(4) include folders, $(5) plusargs, $(6) log
define SIMULATE_HARNESS
poppy sim -f $(1) --top $(2) --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify \
	$(addprefix +define+,$(3)) $(addprefix +incdir+,$(4)) $(5) > $(6) 2>&1
endef

# Options for a harness run whose named module starts from random register values, as at power-up,
# rather than from unknowns: $(1) seed, $(2) module
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# $(1) script, $(2) folder; OpenROAD itself reads back the views that the layout tool wrote, as the flow of
# the top will
define OPENROAD_CHECK
cd $(2) && openroad -threads $(LAYOUT_THREADS) -no_splash -exit -log $(basename $(notdir $(1))).log \
	$(abspath $(1)) > /dev/null
endef

# $(1) GDS, $(2) picture, $(3) macro masters, $(4) log; KLayout draws the picture from the GDS
define LAYOUT_PICTURE
klayout -zz -rd gds_file=$(abspath $(1)) -rd png_file=$(abspath $(2)) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	-rd macros="$(3)" -r $(abspath flow/layout_picture.py) > $(4) 2>&1
endef
