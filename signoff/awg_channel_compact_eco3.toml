# Release 2.3: release 2.2's RTL with the discard of an entry commit carried by the window it meets
# (eco/window_discard.patch), with the patched RTL and bench under build/compact_eco3 (eco/compact_eco3.mk),
# laid out anew in release 2.0's compact floorplan, outline and pins.
include = "signoff/awg_channel_compact_eco3.limits.toml"
design = "build/compact_eco3/design.json"
related_clocks = [["clk_dac", "clk_h", "clk_q"]]

# A trial layout is judged with -D layout=FOLDER.
[vars]
layout = "build/compact_eco3/flow"

[files]
synth = "$layout/synth/awg_channel.v"
def = "$layout/final/final.def"
gds = "$layout/final/awg_channel.gds"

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
reason = "rst_n is asynchronous. It clears at once the release chains of the clk_dac, clk_h and clk_q reset synchronizers (through the AND with the divider's ready flag), the divider's release chain on clk_dac, and the bridge's release chains on pclk and on clk_q, and each chain is released on its own clock. The chain ends are read as data by the synchronizers' retime flops, the divider's release_seen, the bridge's plain flop held and its mem_cut flop on pclk, and the sequencer's walk error flag on clk_q; the clk_q chain end also clears the bridge's two request flops. The clk_dac synchronizer's chain end gates trig_ready after its registered flag, so trig_ready falls at once with rst_n"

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

# A new layout of the repaired RTL in release 2.0's floorplan: the ports, pin shapes, pin order and
# outline stay, so the block drops into the chip as releases 2.0 to 2.2 do.
[frozen]
start = "build/compact/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3: a new layout of the repaired RTL in release 2.0's floorplan; every port, pin shape, the pin order and the outline are those of releases 2.0 to 2.2"
