# Placement with repair: port buffers, design rules, legalization and setup repair at SS

source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_INPUT)

# spare cells of a layout that asks for them, ahead of legalization
if {[info exists spare_cell_script]} {
    source $spare_cell_script
}
estimate_parasitics -placement

buffer_ports -inputs -outputs
source $flow_dir/port_buffers.tcl
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage place
source $flow_dir/report_stage.tcl
