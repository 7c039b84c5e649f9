# Flops that stay out of the scan chains, as a pattern on the register name (* matches anything) and a reason
u_clock_divider/*              divider flops, clocked by the clk_dac port ahead of the clock muxes, generate clk_h and clk_q
*/meta[*]                      first stage of a two-flop synchronizer, which samples an unrelated clock's register
*/meta                         first stage of a one-bit two-flop synchronizer, as above
u_reset_*/release_chain[*]     release chain of a reset synchronizer, which needs an asynchronous clear that no scan flop of the kit has
u_apb_bridge/u_converter_release/released_now  first flop of the converter reset as seen on pclk, cleared by rst_n asynchronously, so no scan flop of the kit fits
u_apb_bridge/u_q_release/chain[*]  converter reset as seen on clk_q, cleared by rst_n asynchronously, so no scan flop of the kit fits
u_trigger_slot/reset_seen    trigger slot flag that rst_n clears at once, also with clk_dac stopped, so no scan flop of the kit fits
spare_*                        spare flop for a metal-only change, every input tied low, so it joins no chain
