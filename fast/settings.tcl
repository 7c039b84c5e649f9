# Layout settings of the 1.25 GHz grade, read by the flow's stages in place of their defaults

# release 1.0's die, so that either grade fits the same place at the top
set released_die_um {171.342 132.300}

# bridge requests, cleared asynchronously, join the chains behind a scan mux
set scan_muxed_flops {u_apb_bridge/bridge_request u_apb_bridge/cal_req}
