# First functional ECO on the released layout: rst_n clears the bridge's requests to the memories at once,
# and a new request waits while clk_q still holds an old one. The patched RTL and bench are built under
# build/eco1 (eco/eco1.mk), and the layout is the 1.0 database changed by flow/eco1.tcl.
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
# two request flops that an asynchronously cleared flop replaces, and the five new flops on the clock tree,
# as flow/eco_except.py lists them from the released and the changed DEF.
[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "rebuffer1529",
    "rebuffer1562",
    "rebuffer1563",
    "rebuffer1856",
    "u_apb_bridge._2319_",
    "u_apb_bridge._2320_",
    "u_apb_bridge._2321_",
    "u_apb_bridge._2324_",
    "u_apb_bridge._2325_",
    "u_apb_bridge._2326_",
    "u_apb_bridge._2327_",
    "u_apb_bridge._2328_",
    "u_apb_bridge._2331_",
    "u_apb_bridge._2336_",
    "u_apb_bridge._2337_",
    "u_apb_bridge._2338_",
    "u_apb_bridge._2340_",
    "u_apb_bridge._2341_",
    "u_apb_bridge._2342_",
    "u_apb_bridge._2344_",
    "u_apb_bridge._2345_",
    "u_apb_bridge._2346_",
    "u_apb_bridge._2347_",
    "u_apb_bridge._2348_",
    "u_apb_bridge._2349_",
    "u_apb_bridge._2350_",
    "u_apb_bridge._2351_",
    "u_apb_bridge._2352_",
    "u_apb_bridge._2353_",
    "u_apb_bridge._2354_",
    "u_apb_bridge._2356_",
    "u_apb_bridge._2358_",
    "u_apb_bridge._2359_",
    "u_apb_bridge._2361_",
    "u_apb_bridge._2363_",
    "u_apb_bridge._2365_",
    "u_apb_bridge._2366_",
    "u_apb_bridge._2368_",
    "u_apb_bridge._2370_",
    "u_apb_bridge._2372_",
    "u_apb_bridge._2374_",
    "u_apb_bridge._2376_",
    "u_apb_bridge._2378_",
    "u_apb_bridge._2380_",
    "u_apb_bridge._2382_",
    "u_apb_bridge._2384_",
    "u_apb_bridge._2386_",
    "u_apb_bridge._2388_",
    "u_apb_bridge._2389_",
    "u_apb_bridge._2391_",
    "u_apb_bridge._2393_",
    "u_apb_bridge._2395_",
    "u_apb_bridge._2397_",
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
    "u_apb_bridge._3211_",
    "u_apb_bridge._3212_",
    "u_apb_bridge._3213_",
    "u_apb_bridge._3214_",
    "u_apb_bridge._3221_",
    "u_apb_bridge._3236_",
    "u_apb_bridge.bridge_request$_SDFFE_PP0P_",
    "u_apb_bridge.cal_req$_SDFFE_PP0P_",
    "u_control_registers._0886_",
    "u_control_registers._0889_",
    "u_control_registers._0890_",
    "u_control_registers._0893_",
    "u_control_registers._0894_",
    "u_control_registers._0895_",
    "u_control_registers._0896_",
    "u_control_registers._0897_",
    "u_control_registers._0898_",
    "u_control_registers._0900_",
    "u_control_registers._0904_",
    "u_control_registers._0905_",
    "u_control_registers._0907_",
    "u_control_registers._0909_",
    "u_control_registers._0910_",
    "u_control_registers._0912_",
    "u_control_registers._0913_",
    "u_control_registers._0914_",
    "u_control_registers._0915_",
    "u_control_registers._0916_",
    "u_control_registers._1595_",
    "u_control_registers._1596_",
    "u_control_registers._1597_",
    "u_control_registers._1598_",
    "u_control_registers._1599_",
    "u_control_registers._1600_",
    "u_control_registers._1601_",
    "u_control_registers._1603_",
    "u_control_registers._1604_",
    "u_control_registers._1605_",
    "u_control_registers._1607_",
    "u_control_registers._1608_",
    "u_control_registers._1610_",
    "u_control_registers._1611_",
    "u_control_registers._1612_",
    "u_control_registers._1613_",
    "u_control_registers._1614_",
    "u_control_registers._1615_",
    "u_control_registers._1616_",
    "u_control_registers._1617_",
    "u_control_registers._1618_",
    "u_control_registers._1619_",
    "u_control_registers._1620_",
    "u_control_registers._1621_",
    "u_control_registers._1622_",
    "u_control_registers._1623_",
    "u_control_registers._1624_",
    "u_control_registers._1625_",
    "u_control_registers._1626_",
    "u_control_registers._1627_",
    "u_control_registers._1628_",
    "u_control_registers._1629_",
    "u_control_registers._1630_",
    "u_control_registers._1631_",
    "u_control_registers._1632_",
    "u_control_registers._1633_",
    "u_control_registers._1634_",
    "u_control_registers._1635_",
    "u_control_registers._1636_",
    "u_control_registers._1637_",
    "u_control_registers._1638_",
    "u_control_registers._1639_",
    "u_control_registers._1640_",
    "u_control_registers._1641_",
    "u_control_registers._1642_",
    "u_control_registers._1643_",
    "u_control_registers._1644_",
    "u_control_registers._1645_",
    "u_control_registers._1646_",
    "u_control_registers._1647_",
    "u_control_registers._1648_",
    "u_control_registers._1649_",
    "u_control_registers._1650_",
    "u_control_registers._1651_",
    "u_control_registers._1652_",
    "u_control_registers._1653_",
    "u_control_registers._1654_",
    "u_control_registers._1655_",
    "u_control_registers._1656_",
    "u_control_registers._1657_",
    "u_control_registers._1658_",
    "u_control_registers._1659_",
    "u_control_registers._1660_",
    "u_control_registers._1661_",
    "u_control_registers._1662_",
    "u_control_registers._1663_",
    "u_control_registers._1664_",
    "u_control_registers._1665_",
    "u_control_registers._1666_",
    "u_control_registers._1667_",
    "u_control_registers._1668_",
    "u_control_registers._1669_",
    "u_control_registers._1670_",
    "u_control_registers._1671_",
    "u_control_registers._1672_",
    "u_control_registers._1673_",
    "u_control_registers._1674_",
    "u_control_registers._1675_",
    "u_control_registers._1676_",
    "u_control_registers._1677_",
    "u_control_registers._1678_",
    "u_control_registers._1679_",
    "u_control_registers._1680_",
    "u_control_registers._1681_",
    "u_control_registers._1682_",
    "u_control_registers._1683_",
    "u_control_registers._1684_",
    "u_control_registers._1685_",
    "u_control_registers._1686_",
    "u_control_registers._1687_",
    "u_control_registers._1688_",
    "u_control_registers._1689_",
    "u_control_registers._1690_",
    "u_control_registers._1691_",
    "u_control_registers._1692_",
    "u_control_registers._1693_",
    "u_control_registers._1694_",
    "u_control_registers._1695_",
    "u_control_registers._1696_",
    "u_control_registers._1697_",
    "u_control_registers._1698_",
    "u_control_registers._1699_",
    "u_control_registers._1700_",
    "u_control_registers._1701_",
    "u_control_registers._1702_",
    "u_control_registers._1703_",
    "u_control_registers._1704_",
    "u_control_registers._1705_",
    "u_control_registers._1706_",
    "u_control_registers._1707_",
    "u_control_registers._1708_",
    "u_control_registers._1709_",
    "u_control_registers._1710_",
    "u_control_registers._1711_",
    "u_control_registers._1712_",
    "u_control_registers._1713_",
    "u_control_registers._1714_",
    "u_control_registers._1715_",
    "u_control_registers._1716_",
    "u_control_registers._1717_",
    "u_control_registers._1718_",
    "u_control_registers._1719_",
    "u_control_registers._1720_",
    "u_control_registers._1721_",
    "u_control_registers._1722_",
    "u_control_registers._1723_",
    "u_control_registers._1724_",
    "u_control_registers._1759_",
    "u_control_registers._1760_",
    "u_control_registers._1764_",
    "u_control_registers._1765_",
    "u_control_registers._1766_",
    "u_control_registers._1767_",
    "u_apb_bridge.access_held$_SDFFE_PP0P_",
    "u_apb_bridge.bridge_request$_DFFE_PN0P_",
    "u_apb_bridge.cal_req$_DFFE_PN0P_",
    "u_apb_bridge.u_held_sync.meta$_DFF_P_",
    "u_apb_bridge.u_held_sync.q$_DFF_P_",
    "u_apb_bridge.u_q_release.chain[0]$_DFF_PN0_",
    "u_apb_bridge.u_q_release.chain[1]$_DFF_PN0_",
]
reason = "functional ECO on the released database: the bridge's request flops take an asynchronous clear from rst_n and a new access waits for clk_q to let go of the old one; the swept gates fed only the replaced flops, and the new flops join the clk_q and pclk trees"

# The ECO's own targets. The patch's synthesized cones need 701 cells (694 cone cells, 5 added and
# 2 replaced registers) and 1,120 nets (700 cone nets, 418 source nets that gain loads, 2 output nets of
# replaced registers), as build/eco1/cones/cones.txt records; the layout may take twice that.
[[goal]]
figure = "cells_added"
max = 1402

[[goal]]
figure = "nets_rerouted"
max = 2240

# The die of the release, unchanged
[[goal]]
figure = "die_area_um2"
min = 22668.54
max = 22668.55
