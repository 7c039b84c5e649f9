# Digby-AWG drive channel, release 2.2 with the calibration discard repair: the compact derivative's limits, unchanged
include = "signoff/awg_channel_compact.limits.toml"
