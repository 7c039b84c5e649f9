# Global placement, then the scan chains stitched by location

source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_INPUT)

global_placement -timing_driven -density [expr {[info exists global_place_density] ? $global_place_density : 0.60}]
source $flow_dir/scan_stitch.tcl

# The chains' enable passes its port buffer from the first placed database on; placement builds the
# tree behind it.
set unbuffered_ports {scan_en}
source $flow_dir/port_buffers.tcl

estimate_parasitics -placement
write_stage global_place
source $flow_dir/report_stage.tcl
