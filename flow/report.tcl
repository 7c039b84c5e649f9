# Figures of a stage in one mode at one corner, in a session of their own, since several corners in one
# session mix the latency of the divided clocks

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_figures.tcl

set ::clock_tree_built [expr {$::env(FLOW_PARASITICS) ne "none"}]
read_stage $::env(FLOW_INPUT)
switch $::env(FLOW_PARASITICS) {
    none -
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted {
        # The extraction reaches the timer through a SPEF.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FLOW_STAGE_DIR)/extracted.spef
        read_spef $::env(FLOW_STAGE_DIR)/extracted.spef
        file delete $::env(FLOW_STAGE_DIR)/extracted.spef
    }
}

set report [open $::env(FLOW_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area and threshold mix; taps and fillers are not counted as cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^FILLER} [$master getName]]} continue
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
        incr slvt
    }
}
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]

# Worst and total negative slack by path group, which the timer forms by capturing clock
proc slack_by_group {report check} {
    with_output_to_variable ends {
        report_checks -path_delay $check -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 1
    }
    set group ""
    set worst {}
    set total {}
    set count {}
    foreach line [split $ends "\n"] {
        if {[regexp {group (\S.*)$} $line -> name]} {
            set group [string map {" " _} [string trim $name]]
            dict set worst $group 1e30
            dict set total $group 0.0
            dict set count $group 0
            continue
        }
        if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict set worst $group [expr {min([dict get $worst $group], $slack)}]
            if {$slack < 0} {
                dict set total $group [expr {[dict get $total $group] + $slack}]
                dict incr count $group
            }
        }
    }
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    dict for {group slack} $worst {
        puts $report [format "%s %-14s worst_ps %8.1f tns_ps %10.1f failing %d" $name $group $slack \
            [dict get $total $group] [dict get $count $group]]
    }
}
slack_by_group $report max
slack_by_group $report min

# Clock figures behind the tree
if {$::clock_tree_built} {
    set dividers [divider_flops]
    set all {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set arrivals [register_arrivals $clock $dividers]
        if {![dict size $arrivals]} continue
        dict set all $clock $arrivals
        set values [dict values $arrivals]
        puts $report [format "insertion %-8s registers %5d min_ps %6.1f mean_ps %6.1f max_ps %6.1f skew_ps %5.1f" \
            $clock [llength $values] [tcl::mathfunc::min {*}$values] [mean_of $arrivals] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }

    # Clock slew at the register and macro clock pins; the limit is read at the typical corner.
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts $report [format "clock_pin_slew max_ps %.1f %s" $worst_slew $worst_pin]

    dict for {pin arrival} [macro_arrivals] {
        puts $report [format "insertion macro %-44s %6.1f" $pin $arrival]
    }
}

# Divider flops, crossings and port registers, functional mode
if {$::clock_tree_built && [llength [get_clocks -quiet clk_dac]]} {
    # Divider flops are clk_dac sinks that the tree leaves early on purpose.
    set dac_mean [mean_of [dict get $all clk_dac]]
    foreach name $dividers {
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        puts $report [format "divider %-46s %6.1f ps, %6.1f ps before the clk_dac mean" $name $arrival [expr {$dac_mean - $arrival}]]
    }

    foreach {from to} {clk_q clk_dac clk_dac clk_q clk_h clk_dac clk_dac clk_h clk_q clk_h clk_h clk_q} {
        lassign [crossing_skew $from $to $all] skew paths pair
        puts $report [format "crossing %-7s to %-7s endpoints %4d skew_ps %5.1f %s" $from $to $paths $skew $pair]
    }

    # Registers on clk_dac port paths against the mean, as the port budgets take it (midway between
    # early and late)
    set middles {}
    foreach pin [all_registers -clock [get_clocks clk_dac] -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {[is_macro [$pin instance]] || $name in {u_clock_divider/clk_h_divided$_DFF_P_ u_clock_divider/clk_q_divided$_DFF_P_}} continue
        dict set middles $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set mean [mean_of $middles]
    set port_registers {}
    foreach port [get_ports {dac_i[*] dac_q[*] trig_ready}] {
        foreach start [get_fanin -to $port -startpoints_only] {
            if {![$start is_top_level_port]} { dict set port_registers [get_full_name [$start instance]] 1 }
        }
    }
    foreach port [get_ports {mon_data[*] sync trig_valid trig_index[*]}] {
        foreach end [get_fanout -from $port -endpoints_only] {
            if {![$end is_top_level_port]} { dict set port_registers [get_full_name [$end instance]] 1 }
        }
    }
    set worst 0.0
    set worst_name ""
    foreach name [dict keys $port_registers] {
        if {![dict exists $middles $name]} continue
        set gap [expr {abs([dict get $middles $name] - $mean)}]
        if {$gap > $worst} {
            set worst $gap
            set worst_name $name
        }
    }
    puts $report [format "port_registers %d mean_ps %.1f worst_gap_ps %.1f %s" [dict size $port_registers] $mean $worst $worst_name]
}
close $report
