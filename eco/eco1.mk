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
