# The window end test of release 2.3, on a copy of release 2.2's bench patched by eco/window_discard_bench.patch

COMPACT_ECO3_WINDOW_END := $(COMPACT_ECO3)/sims/window_end
COMPACT_ECO3_WINDOW_END_MISS := $(COMPACT_ECO3)/sims/window_end_miss
WINDOW_END_FILES = $(COMPACT_ECO3_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(COMPACT_ECO3_BENCH)
WINDOW_END_MISS_FILES = $(COMPACT_ECO2_RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS) $(COMPACT_ECO3_BENCH)

.PHONY: compact-eco3-window-end compact-eco3-window-end-run compact-eco3-window-end-miss compact-eco3-window-end-miss-run

compact-eco3-window-end: $(COMPACT_ECO3_DESIGN)
	$(MAKE) compact-eco3-window-end-run

compact-eco3-window-end-run: $(CELL_COPIES)
	@$(call run_harness,$(COMPACT_ECO3_WINDOW_END),awg_channel_tb,$(WINDOW_END_FILES),,,+test=window_end,BENCH PASS)

# Release 2.3's bench on release 2.2's RTL, where the whole test must fail on its first case with this line.
# The cases of the next pulse queued at once and of the bin change run alone as well, each with its own line.
WINDOW_END_MISS_LINE := BENCH FAIL window_end: (a) pulse end: sample 280 of the long pulse is 0xf2410e5a, expected 0xf2390e38 from the committed entry after 1 step (0xf2410e5a with one step fewer)
WINDOW_END_MISS_QUEUED_LINE := BENCH FAIL window_end: (c) back to back: sample 280 of the long pulse is 0xf2410e5a, expected 0xf2390e38 from the committed entry after 1 step (0xf2410e5a with one step fewer)
WINDOW_END_MISS_SWITCH_LINE := BENCH FAIL window_end: (b) bin change, try 1: tap 0 of bin 12 is (-1168, 2168) after the later pulse, expected (-2192, 3192), the committed (6000, -5000) after 8 steps of 1024 (entry 0xffa600960104fd440a014fdd0878fb70)

# One run that must fail with its line: $(1) folder name, $(2) plusargs, $(3) line
define window_end_miss
echo "window end miss: $(1)"; ( $(call run_harness_fault,$(COMPACT_ECO3_WINDOW_END_MISS)/$(1),awg_channel_tb,$(WINDOW_END_MISS_FILES),,,$(2),$(3),compact-eco3-window-end-miss) ) || status=1;
endef

compact-eco3-window-end-miss: $(COMPACT_ECO3_DESIGN) $(COMPACT_ECO2_DESIGN)
	$(MAKE) compact-eco3-window-end-miss-run

compact-eco3-window-end-miss-run: $(CELL_COPIES)
	@status=0; \
	$(call window_end_miss,window_end,+test=window_end,$(WINDOW_END_MISS_LINE)) \
	$(call window_end_miss,back_to_back,+test=window_end +variant=back_to_back,$(WINDOW_END_MISS_QUEUED_LINE)) \
	$(call window_end_miss,bin_change,+test=window_end +variant=bin_change,$(WINDOW_END_MISS_SWITCH_LINE)) \
	exit $$status
