# Global routing, repair on the global routes, detailed routing on M2 to M7

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_INPUT)
set stage_dir $::env(FLOW_STAGE_DIR)
set record [open $stage_dir/route.txt w]

# Runs a routing command, keeps its messages in the log, and returns the last line that matches
proc routed {pattern command} {
    with_output_to_variable text { uplevel 1 $command }
    puts $text
    lindex [lsearch -all -inline -regexp [split $text "\n"] $pattern] end
}

# global routing
set_global_routing_layer_adjustment M2-M7 0.25
set total [routed {^Total\s} {
    global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 100 -verbose
}]
puts $record "global_route_overflow [lindex $total end]"

# repair on the global routes; the routes of the cells that repair touches follow
estimate_parasitics -global_routing
global_route -start_incremental
repair_both_modes
detailed_placement
connect_supplies
set overflow [routed {GRT-9038} { global_route -end_incremental }]
puts $record "incremental_route [expr {$overflow eq "" ? "no overflow reported" : $overflow}]"
check_placement

# detailed routing; ASAP7 has no antenna rules, so the check only has to find nothing
set last [routed {DRT-0199} {
    detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}]
regexp {violations = ([0-9]+)} $last -> violations
puts $record "router_violations $violations"
puts $record "antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]"
close $record

write_stage route
