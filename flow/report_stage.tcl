# Stage figures: utilization, SLVT share, setup by path group at SS, clock latency

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set placed_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
        incr slvt
    }
}

set report [open $::env(FLOW_STAGE_DIR)/report.txt w]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $placed_area / $core_area}]]
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# worst and total negative setup slack by path group, which the timer forms by capturing clock
with_output_to_variable ends {
    report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 1
}
set group ""
set worst {}
set total {}
foreach line [split $ends "\n"] {
    if {[regexp {group (\S.*)$} $line -> name]} {
        set group [string trim $name]
        dict set worst $group 1e30
        dict set total $group 0.0
        continue
    }
    if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
        dict set worst $group [expr {min([dict get $worst $group], $slack)}]
        if {$slack < 0} {
            dict set total $group [expr {[dict get $total $group] + $slack}]
        }
    }
}
dict for {name slack} $worst {
    puts $report [format "setup %-14s worst_ps %8.1f wns_ps %8.1f tns_ps %10.1f" [string map {" " _} $name] \
        $slack [expr {min($slack, 0.0)}] [dict get $total $name]]
}

# Insertion delay is the latest late arrival at a register clock pin, derates included.
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable latency { report_clock_latency -clock $name -digits 1 }
        if {[regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $latency -> early late]} {
            puts $report [format "insertion %-10s early_ps %7.1f late_ps %7.1f" $name $early $late]
        }
    }
}
close $report
