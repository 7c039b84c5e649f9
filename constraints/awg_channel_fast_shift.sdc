# awg_channel scan shift mode, 1.25 GHz grade, in ps and fF

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# periods of the grade
source [file join [file dirname [info script]] awg_channel_fast_periods.sdc]

# scan_clk reaches every clock root through its clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: every clock mux selects scan_clk, and the divider is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SI, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The converter clock is held low while the chains shift, so the divider flops, which it clocks ahead of
# the clock muxes, stand still.
set_case_analysis 0 [get_ports clk_dac]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [get_ports {dac_i[*] dac_q[*]}]
set_load 10.0 [get_ports {trig_ready prdata[*] pready pslverr scan_out[*]}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical Liberty view, so they take 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# scan ports
set test_side [at_mean_arrival scan_clk]
set_input_delay {*}$test_side -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_side -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_side -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {mon_data[*] sync trig_valid trig_index[*] paddr[*] psel penable pwrite pwdata[*] pstrb[*]}]
set functional_outputs [get_ports {dac_i[*] dac_q[*] trig_ready prdata[*] pready pslverr}]
# The functional inputs take no part in shift, since every flop takes SI. Their budgets belong to
# functional mode, so here the paths are only bounded to one scan_clk period.
set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
# No hold check on data that shift mode never captures.
set_false_path -hold -from $functional_inputs
# The functional outputs are not read while the chains shift. Their budgets belong to functional mode,
# so here the paths are only bounded to one scan_clk period.
set_max_delay -ignore_clock_latency 10000 -to $functional_outputs
# No hold check on ports that shift mode never reads.
set_false_path -hold -to $functional_outputs

# asynchronous resets
set reset_ports [get_ports {rst_n presetn}]
# rst_n and presetn reach the reset synchronizers asynchronously in shift too, bounded as in functional mode.
set_max_delay -ignore_clock_latency $quarter_period -from $reset_ports
# The reset synchronizers take the release on their own clock, so removal and hold are not checked.
set_false_path -hold -from $reset_ports
