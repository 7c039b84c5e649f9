# First functional ECO on the released layout: the bridge's requests to the memories are gated by rst_n at
# once. The patched RTL and bench are built under build/eco1 (eco/eco1.mk), and the layout is the 1.0
# database changed by flow/eco1.tcl.
include = "signoff/awg_channel_eco1.limits.toml"
design = "build/eco1/design.json"
related_clocks = [["clk_dac", "clk_h", "clk_q"]]

# A whole synthesis of the patched RTL builds every unit anew (the mixer's products differently), which
# the register comparison could not decide; it is the source of the copied cones. The netlist compared
# with the layout is the released synthesis netlist with the same cones copied in.
[files]
synth = "build/eco1/synth/awg_channel_patched.v"
def = "build/eco1/final/final.def"
gds = "build/eco1/final/awg_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/awg_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awg_channel_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous: it clears the converter domains' reset synchronizers, the divider's release chain and the bridge's two copies of the converter reset (on pclk and on clk_q), and each is released on its own clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "presetn is asynchronous: it clears the pclk reset synchronizer, released on pclk"

[[crossing]]
scheme = "reset"
from = ["u_reset_q.retime[1]"]
reason = "the clk_q domain reset reaches pclk only as a status bit through a two-flop synchronizer"

# bridge and static load handshakes, status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.access_ack", "u_apb_bridge.access_held", "u_apb_bridge.access_request", "u_apb_bridge.configured", "u_apb_bridge.load_ack", "u_apb_bridge.load_request", "clocks_ready_tree", "u_sequencer.walk_error", "u_sequencer.busy"]
reason = "four-phase request and acknowledge of memory accesses and of the static load, and single status bits, each a register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_result", "u_apb_bridge.access_result_error", "u_apb_bridge.access_word", "u_apb_bridge.access_data", "u_apb_bridge.access_write", "u_apb_bridge.access_target", "u_apb_bridge.access_index", "u_apb_bridge.snapshot"]
reason = "address, data and the static snapshot are held while the request that qualifies them crosses, and read data and its error while the acknowledge crosses back"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB transfers are whole words, so the byte offset within a word is ignored, as the interface states"

# The comparison's own reading of the RTL numbers the elements of an unpacked array declared by its size
# in reverse, so that element 0 becomes the highest bit. In these two delay lines element 0 is a wire and
# the rest are registers, so the names pair registers of different stages, and the readers of each line's
# last stage (the prefetch schedule and read enables, the image reference's first flag and the windows)
# were reported as different. Synthesis keeps every register of both lines under its source name
# (stages/ladder.txt lists each as kept), but for the phase bits past the image tap, which nothing reads.
# With the lines listed, their readers are proved again, all but window_open, which rests on the random
# runs.
[[retimed]]
registers = ["u_calibration_loop.lead_start*", "u_calibration_loop.lead_bin*"]
reason = "the comparison reads the prefetch delay line lead_start/lead_bin with its element numbers reversed and element 0 a wire, so its register names pair different stages; synthesis keeps each register under its source name, and the line's readers are proved"

[[retimed]]
registers = ["u_sideband_correlator.marker_*"]
reason = "the comparison reads the correlator's marker delay line (valid, start, bin, phase) with its element numbers reversed and element 0 a wire, so its register names pair different stages; synthesis keeps each register that is read under its source name, and the line's readers are proved but window_open, which rests on the random runs"

# Hold at FF keeps 10 ps for the 4 to 6 ps that flat timing inside the top reads worse than the block alone.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# The ECO starts from the released layout and keeps its ports, pins, outline, clock tree and placement.
# The exceptions are the logic that the copied cones left without a load (swept by flow/eco1.tcl), the
# two request flops that an asynchronously cleared flop replaces, and the five new flops on the clock tree.
[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_apb_bridge._2388_",
    "u_apb_bridge._2664_",
    "u_apb_bridge._3185_",
    "u_apb_bridge._3186_",
    "u_apb_bridge._3187_",
    "u_apb_bridge._3188_",
    "u_apb_bridge._3197_",
    "u_apb_bridge._3198_",
    "u_apb_bridge._3199_",
    "u_apb_bridge._3204_",
    "u_apb_bridge._3205_",
    "u_apb_bridge._3221_",
    "u_apb_bridge.bridge_request$_SDFFE_PP0P_",
    "u_apb_bridge.cal_req$_SDFFE_PP0P_",
    "u_apb_bridge.access_held$_SDFFE_PP0P_",
    "u_apb_bridge.bridge_request$_DFFE_PN0P_",
    "u_apb_bridge.cal_req$_DFFE_PN0P_",
    "u_apb_bridge.u_held_sync.meta$_DFF_P_",
    "u_apb_bridge.u_held_sync.q$_DFF_P_",
    "u_apb_bridge.u_q_release.chain[0]$_DFF_PN0_",
    "u_apb_bridge.u_q_release.chain[1]$_DFF_PN0_",
]
reason = "functional ECO on the released database: the bridge's request flops take an asynchronous clear from rst_n and a new access waits for clk_q to let go of the old one; the swept gates fed only the replaced flops, and the new flops join the clk_q and pclk trees"

# The ECO's own targets. The patch's synthesized cones need 257 cells (250 cone cells, 5 added and
# 2 replaced registers) and 434 nets (256 cone nets, 176 source nets that gain loads, 2 output nets of
# replaced registers), as build/eco1/cones/cones.txt records; the layout may take twice that.
[[goal]]
figure = "cells_added"
max = 514

[[goal]]
figure = "nets_rerouted"
max = 868

# The die of the release, unchanged
[[goal]]
figure = "die_area_um2"
min = 22668.54
max = 22668.55
