# Digby-AWG drive channel, functional repairs on release 2.1: the compact derivative's limits, unchanged
include = "signoff/awg_channel_compact.limits.toml"
