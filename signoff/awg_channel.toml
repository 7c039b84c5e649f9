include = "signoff/awg_channel.limits.toml"
design = "design.json"
related_clocks = [["clk_dac", "clk_h", "clk_q"]]

[files]
synth = "build/flow/synth/awg_channel.v"
def = "build/flow/global_place/global_place.def"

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
