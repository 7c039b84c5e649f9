# Digby-AWG drive channel, first functional ECO on the released layout: the released block's limits
include = "signoff/awg_channel.limits.toml"
