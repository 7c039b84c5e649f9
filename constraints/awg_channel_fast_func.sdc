# awg_channel functional mode, 1.25 GHz grade, in ps and fF

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# periods of the grade
source [file join [file dirname [info script]] awg_channel_fast_periods.sdc]

# clk_dac from the converter
create_clock -name clk_dac -period $dac_period [get_ports clk_dac]
set_clock_uncertainty -setup 25.0 [get_clocks clk_dac]
set_clock_uncertainty -hold 10.0 [get_clocks clk_dac]

# clk_h, divided by two from clk_dac, is defined at the output of its clock mux, never at the divider
# flop, so that the tree grows from the mux.
create_generated_clock -name clk_h -source [get_ports clk_dac] -divide_by 2 \
    [get_pins u_clock_divider/u_mux_h/u_cell/Y]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_h]
set_clock_uncertainty -hold 10.0 [get_clocks clk_h]

# clk_q, divided by four, is defined at the output of its clock mux in the same way.
create_generated_clock -name clk_q -source [get_ports clk_dac] -divide_by 4 \
    [get_pins u_clock_divider/u_mux_q/u_cell/Y]
set_clock_uncertainty -setup [expr {0.03 * $quarter_period}] [get_clocks clk_q]
set_clock_uncertainty -hold 10.0 [get_clocks clk_q]

# pclk from the APB master
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 10.0 [get_clocks pclk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: every clock mux selects its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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

# east converter interface
set dac_side [at_mean_arrival clk_dac]
set_input_delay {*}$dac_side -max 400.0 [get_ports {mon_data[*]}]
set_input_delay {*}$dac_side -min 0.0 [get_ports {mon_data[*]}]
set_output_delay {*}$dac_side -max 400.0 [get_ports {dac_i[*] dac_q[*]}]
set_output_delay {*}$dac_side -min 0.0 [get_ports {dac_i[*] dac_q[*]}]

# west sync and trigger
set_input_delay {*}$dac_side -max 400.0 [get_ports {sync trig_valid trig_index[*]}]
set_input_delay {*}$dac_side -min 0.0 [get_ports {sync trig_valid trig_index[*]}]
set_output_delay {*}$dac_side -max 400.0 [get_ports trig_ready]
set_output_delay {*}$dac_side -min 0.0 [get_ports trig_ready]

# west APB
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_side -max 4500.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 4500.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# pclk crossings
set converter_clocks [get_clocks {clk_dac clk_h clk_q}]
# pclk is unrelated to the converter clocks. Its data reach them only through two-flop synchronizers or
# qualified loads, so the paths are bounded to one clk_q period without clock latency.
set_max_delay -ignore_clock_latency $quarter_period -from [get_clocks pclk] -to $converter_clocks
# Hold has no meaning between unrelated clocks, and the bound above keeps the setup side.
set_false_path -hold -from [get_clocks pclk] -to $converter_clocks
# Status and read data return to pclk through synchronizers or under a synchronized acknowledge.
set_max_delay -ignore_clock_latency $quarter_period -from $converter_clocks -to [get_clocks pclk]
# Hold has no meaning between unrelated clocks, and the bound above keeps the setup side.
set_false_path -hold -from $converter_clocks -to [get_clocks pclk]

# asynchronous resets
set reset_ports [get_ports {rst_n presetn}]
# rst_n and presetn assert asynchronously and are released through the reset synchronizers, so their
# paths are bounded to one clk_q period.
set_max_delay -ignore_clock_latency $quarter_period -from $reset_ports
# The reset synchronizers take the release on their own clock, so removal and hold are not checked.
set_false_path -hold -from $reset_ports

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# scan_in reaches only the first flop of each chain, which takes it in shift mode alone. Its budget
# belongs to shift mode, so here the paths are only bounded to one clk_q period.
set_max_delay -ignore_clock_latency $quarter_period -from $scan_inputs
# No hold check on a path that functional mode never captures.
set_false_path -hold -from $scan_inputs
# scan_out shows the last flop of each chain, which only shift mode reads. Its budget belongs to shift
# mode, so here the paths are only bounded to one clk_q period.
set_max_delay -ignore_clock_latency $quarter_period -to $scan_outputs
# No hold check on a port that functional mode never reads.
set_false_path -hold -to $scan_outputs
