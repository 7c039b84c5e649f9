# Filler cells, supply connections, the final database, DEF and netlist, then extracted parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_INPUT)
set stage_dir $::env(FLOW_STAGE_DIR)

# Fillers of all three thresholds, so that each gap takes the implant of its neighbours. No decap cells
# go in after routing, since they could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Every row must be full: the sites left empty are counted row height by row height.
set block [ord::get_db_block]
set free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr free [$box yMin] [$box dx]
    set site_width [[$row getSite] getWidth]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr free [$box yMin] [expr {-[$box dx]}]
}
set empty_sites [expr {[tcl::mathop::+ {*}[dict values $free]] / $site_width}]

# The database and DEF go out before extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R} $stage_dir/awg_channel.v
write_verilog -include_pwr_gnd $stage_dir/awg_channel_power.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/awg_channel.spef

set record [open $stage_dir/final.txt w]
puts $record "empty_sites $empty_sites"
puts $record "wiring_faults [check_wiring]"
close $record
