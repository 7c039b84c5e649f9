# Digby-AWG drive channel, low-power layout: the released block's limits, and a ceiling on its power
include = "signoff/awg_channel.limits.toml"

# power on the workload at TT, about 5% under the released block's 20.6 mW
[[goal]]
figure = "power_mw"
max = 19.6
