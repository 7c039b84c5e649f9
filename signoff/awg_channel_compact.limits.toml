# Digby-AWG drive channel, compact derivative: the low-power block's limits, in an outline a fifth smaller
include = "signoff/awg_channel_lp.limits.toml"

# die at most 80% of the released 22,669 um2 outline, for die cost across the chip's 32 channels
[[goal]]
figure = "die_area_um2"
max = 18100
