# Layout settings of the low-power layout, read by the flow's stages in place of their defaults

# release 1.0's die, so that the top can place either layout in the same place
set released_die_um {171.342 132.300}

# bridge requests, cleared asynchronously, join the chains behind a scan mux, as in the 1.25 GHz grade
set scan_muxed_flops {u_apb_bridge/bridge_request u_apb_bridge/cal_req}

# Hold repair aims 20 ps above each check, as in the grade, for the step between the flow's hold figure
# at the APB inputs and sign-off's.
set hold_repair_margin 20

# The clock gates put the gated registers of clk_dac one gate later than the free ones, so the chain that
# brings clk_dac to the clk_q mean stops at its ceiling. Routed clk_dac arrivals have come 30 to 33 ps
# under the tree stage's estimate (release 1.0, first trials), so the latest clk_dac register may be
# estimated at up to 345 ps and still end about 30 ps under the 350 ps limit.
set clk_dac_ceiling_ps 345
