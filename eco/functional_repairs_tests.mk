# Tests of release 2.2's repairs, on a copy of release 2.1's bench patched by eco/functional_repairs_bench.patch

COMPACT_ECO2_REPAIRS := $(COMPACT_ECO2)/sims/repairs
COMPACT_ECO2_REPAIRS_MISS := $(COMPACT_ECO2)/sims/repairs_miss
REPAIRS_FILES = $(COMPACT_ECO2_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(COMPACT_ECO2_BENCH)
REPAIRS_MISS_FILES = $(COMPACT_ECO1_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(COMPACT_ECO2_BENCH)

# Zero-delay simulation captures rst_n on one edge in every register, so reset_split also runs on copies of
# the bridge in which one register captures it 60 ps late, as after a fall 30 ps before a pclk edge. The two
# patches are test inputs and belong to no release. In release 2.1 access_request and load_request read the
# unretimed converter reset flag late. In release 2.2 the plain flop that holds the retimed flag reads the
# release chain late, and the two request flops read the retimed flag late too.
REPAIRS_SPLIT_2_1 := $(COMPACT_ECO2_REPAIRS)/split_2_1
REPAIRS_SPLIT_2_2 := $(COMPACT_ECO2_REPAIRS)/split_2_2
REPAIRS_BRIDGE_2_1 = $(filter %/apb_bridge.sv,$(COMPACT_ECO1_RTL_FILES))
REPAIRS_BRIDGE_2_2 = $(filter %/apb_bridge.sv,$(COMPACT_ECO2_RTL_FILES))
REPAIRS_RETIME_2_2 = $(filter %/release_retime.sv,$(COMPACT_ECO2_RTL_FILES))
REPAIRS_SPLIT_2_1_FILES = $(patsubst $(REPAIRS_BRIDGE_2_1),$(REPAIRS_SPLIT_2_1)/rtl/apb_bridge.sv,$(REPAIRS_MISS_FILES))
REPAIRS_SPLIT_2_2_FILES = $(patsubst $(REPAIRS_BRIDGE_2_2),$(REPAIRS_SPLIT_2_2)/rtl/apb_bridge.sv, \
	$(patsubst $(REPAIRS_RETIME_2_2),$(REPAIRS_SPLIT_2_2)/rtl/release_retime.sv,$(REPAIRS_FILES)))

# $(1) folder, $(2) release files, $(3) patch
define repairs_split_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(2) $(1)/rtl/ && \
	cd $(1) && patch -p1 --no-backup-if-mismatch -s < $(abspath $(3))
endef

# Power-up of ready_in_reset from unknowns and from random register values with these seeds
REPAIRS_POWER_UP_SEEDS := 1 2 3 4 5 6 7 8
REPAIRS_POWER_UP_MISS_SEED := 7

# One run that must pass, the status kept for the end: $(1) folder name, $(2) files, $(3) plusargs
define repairs_run
echo "repairs: $(1)"; ( $(call run_harness,$(COMPACT_ECO2_REPAIRS)/$(1),awg_channel_tb,$(2),,,$(3),BENCH PASS) ) || status=1;
endef

.PHONY: compact-eco2-repairs compact-eco2-repairs-run compact-eco2-repairs-miss compact-eco2-repairs-miss-run

compact-eco2-repairs: $(COMPACT_ECO2_DESIGN)
	$(MAKE) compact-eco2-repairs-run

# Every run goes ahead, and the target fails at the end if any failed.
compact-eco2-repairs-run: $(CELL_COPIES)
	@$(call repairs_split_copy,$(REPAIRS_SPLIT_2_2),$(REPAIRS_BRIDGE_2_2) $(REPAIRS_RETIME_2_2),eco/functional_repairs_split_2_2.patch)
	@status=0; \
	$(call repairs_run,reset_split,$(REPAIRS_FILES),+test=reset_split) \
	$(call repairs_run,reset_split_late,$(REPAIRS_SPLIT_2_2_FILES),+test=reset_split) \
	$(call repairs_run,ready_in_reset,$(REPAIRS_FILES),+test=ready_in_reset) \
	$(call repairs_run,ready_in_reset_power_up,$(REPAIRS_FILES),+test=ready_in_reset +variant=power_up) \
	for seed in $(REPAIRS_POWER_UP_SEEDS); do \
		$(call repairs_run,ready_in_reset_power_up_$$seed,$(REPAIRS_FILES),+test=ready_in_reset +variant=power_up \
		$(call SIMULATE_RANDOM_START,$$seed,$(TOP))) done; \
	$(call repairs_run,status_after_write,$(REPAIRS_FILES),+test=status_after_write) \
	$(call repairs_run,tap_change,$(REPAIRS_FILES),+test=tap_change) \
	$(call repairs_run,latency_rise,$(REPAIRS_FILES),+test=latency_rise) \
	exit $$status

# Each test with release 2.2's bench on release 2.1's RTL, where it must fail with its own line. reset_split
# runs on the late copy of release 2.1's bridge, once for the cut read and once for the cut load.
REPAIRS_MISS_SPLIT_READ_LINE := BENCH FAIL reset_split: amplitude read, rst_n 30 ps before pclk edge 2: the memory read after the load that followed the release got no response in 20 pclk cycles
REPAIRS_MISS_SPLIT_LOAD_LINE := BENCH FAIL reset_split: static load, rst_n 30 ps before pclk edge 6: STATUS 0x02 after 40 reads following the release of rst_n, expected READY without LOAD_PENDING
REPAIRS_MISS_STOPPED_LINE := BENCH FAIL ready_in_reset: (a) clk_dac stopped: trig_ready 1 10 ps after rst_n fell
REPAIRS_MISS_RUNNING_LINE := BENCH FAIL ready_in_reset: (b) rst_n 0.100 ns after a rising clk_dac edge: trig_ready 1 10 ps after rst_n fell
REPAIRS_MISS_POWER_UP_LINE := BENCH FAIL ready_in_reset: (c) power-up: trig_ready x at falling clk_dac edge 1 after time zero
REPAIRS_MISS_POWER_UP_RANDOM_LINE := BENCH FAIL ready_in_reset: (c) power-up: trig_ready 1 at falling clk_dac edge 2 after time zero
REPAIRS_MISS_STATUS_LINE := BENCH FAIL status_after_write: CONTROL write, try 1: STATUS 0x01 in the read right after the write, expected LOAD_PENDING without READY
REPAIRS_MISS_TAP_2_LINE := BENCH FAIL tap_change: CAL_TAP 2, then 0 after 200 samples: tap 0 real is -194, programmed 1000: moved by -1194, not whole steps of 64
REPAIRS_MISS_TAP_3_LINE := BENCH FAIL tap_change: CAL_TAP 3, then 0 after 200 samples: tap 0 real is 0, programmed 1000: moved by -1000, not whole steps of 64
REPAIRS_MISS_LATENCY_LINE := BENCH FAIL latency_rise: the entry of bin 7 changed while nothing played: 0xffba0028ff8800fa04fc405a0288fd50 before CAL_LATENCY 12 and 15, 0xffba0028ff8800fa04fc405a01c8fd10 after

# One run that must fail with its line: $(1) folder name, $(2) files, $(3) plusargs, $(4) line
define repairs_miss
echo "repairs miss: $(1)"; ( $(call run_harness_fault,$(COMPACT_ECO2_REPAIRS_MISS)/$(1),awg_channel_tb,$(2),,,$(3),$(4),compact-eco2-repairs-miss) ) || status=1;
endef

compact-eco2-repairs-miss: $(COMPACT_ECO2_DESIGN) $(COMPACT_ECO1_DESIGN)
	$(MAKE) compact-eco2-repairs-miss-run

compact-eco2-repairs-miss-run: $(CELL_COPIES)
	@$(call repairs_split_copy,$(REPAIRS_SPLIT_2_1),$(REPAIRS_BRIDGE_2_1),eco/functional_repairs_split_2_1.patch)
	@status=0; \
	$(call repairs_miss,reset_split_read,$(REPAIRS_SPLIT_2_1_FILES),+test=reset_split +variant=read,$(REPAIRS_MISS_SPLIT_READ_LINE)) \
	$(call repairs_miss,reset_split_load,$(REPAIRS_SPLIT_2_1_FILES),+test=reset_split +variant=load,$(REPAIRS_MISS_SPLIT_LOAD_LINE)) \
	$(call repairs_miss,ready_in_reset_stopped,$(REPAIRS_MISS_FILES),+test=ready_in_reset +variant=stopped,$(REPAIRS_MISS_STOPPED_LINE)) \
	$(call repairs_miss,ready_in_reset_running,$(REPAIRS_MISS_FILES),+test=ready_in_reset +variant=running,$(REPAIRS_MISS_RUNNING_LINE)) \
	$(call repairs_miss,ready_in_reset_power_up,$(REPAIRS_MISS_FILES),+test=ready_in_reset +variant=power_up,$(REPAIRS_MISS_POWER_UP_LINE)) \
	$(call repairs_miss,ready_in_reset_power_up_$(REPAIRS_POWER_UP_MISS_SEED),$(REPAIRS_MISS_FILES),+test=ready_in_reset \
		+variant=power_up $(call SIMULATE_RANDOM_START,$(REPAIRS_POWER_UP_MISS_SEED),$(TOP)),$(REPAIRS_MISS_POWER_UP_RANDOM_LINE)) \
	$(call repairs_miss,status_after_write,$(REPAIRS_MISS_FILES),+test=status_after_write,$(REPAIRS_MISS_STATUS_LINE)) \
	$(call repairs_miss,tap_change_2,$(REPAIRS_MISS_FILES),+test=tap_change +variant=tap_2,$(REPAIRS_MISS_TAP_2_LINE)) \
	$(call repairs_miss,tap_change_3,$(REPAIRS_MISS_FILES),+test=tap_change +variant=tap_3,$(REPAIRS_MISS_TAP_3_LINE)) \
	$(call repairs_miss,latency_rise,$(REPAIRS_MISS_FILES),+test=latency_rise,$(REPAIRS_MISS_LATENCY_LINE)) \
	exit $$status
