# Cells of the synthesized netlist by unit, with their area, flops and SLVT share

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
set figures {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    if {[$master isBlock]} {
        set unit macros
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set flop [regexp {^(DFF|SDF)} [$master getName]]
    set slvt [regexp {_ASAP7_75t_SL$} [$master getName]]
    foreach key [list $unit total] {
        dict incr units $key
        foreach {field value} [list area $area flops $flop slvt $slvt] {
            dict set figures $key $field [expr {[dict exists $figures $key $field] ? [dict get $figures $key $field] + $value : $value}]
        }
    }
}

set report [open $::env(FLOW_STAGE_DIR)/cells_by_unit.txt w]
puts $report [format "%-24s %8s %10s %7s %6s" unit cells area_um2 flops slvt]
foreach unit [lsort [dict keys $units]] {
    if {$unit eq "total"} continue
    puts $report [format "%-24s %8d %10.1f %7d %6d" $unit [dict get $units $unit] \
        [dict get $figures $unit area] [dict get $figures $unit flops] [dict get $figures $unit slvt]]
}
puts $report [format "%-24s %8d %10.1f %7d %6d" total [dict get $units total] \
    [dict get $figures total area] [dict get $figures total flops] [dict get $figures total slvt]]
close $report
