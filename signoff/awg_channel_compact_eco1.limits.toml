# Digby-AWG drive channel, metal-only ECO on the compact derivative: the compact derivative's limits, unchanged
include = "signoff/awg_channel_compact.limits.toml"
