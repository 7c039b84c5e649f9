# Periods of the 1.25 GHz grade, in ps, read by both modes' constraints. clk_h and clk_q follow from
# clk_dac, and the bounds on pclk, reset and scan paths are one clk_q period.
set dac_period 800.0
set half_period [expr {2 * $dac_period}]
set quarter_period [expr {4 * $dac_period}]
