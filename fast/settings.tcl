# Layout settings of the 1.25 GHz grade, read by the flow's stages in place of their defaults

# release 1.0's die, so that either grade fits the same place at the top
set released_die_um {171.342 132.300}

# bridge requests, cleared asynchronously, join the chains behind a scan mux
set scan_muxed_flops {u_apb_bridge/bridge_request u_apb_bridge/cal_req}

# Hold repair at the clock tree and global route aims 20 ps above each check, not 15: on the first trial
# layout sign-off's extraction read the APB inputs' hold at FF 2.4 ps below the flow's own figure, under
# the 10 ps goal.
set hold_repair_margin 20
