# Clock-pin arrivals of every register and the timed paths among clk_dac, clk_h and clk_q, at one mode
# and corner, as a table for measure_clocks.py and crossing_report.py

source [file join [file dirname [info script]] corner.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
read_corner $corner $::env(CHECK_DATABASE) $::env(CHECK_SDC) $spef

set table [open $::env(CHECK_OUTPUT).part w]
puts $table [join [list mode $mode corner $corner database $::env(CHECK_DATABASE) spef [expr {$spef eq "" ? "none" : $spef}]] \t]

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Falling-edge registers take the clock's falling edge; the kit names them with an L.
proc is_falling_edge {pin} {
    regexp {^(SDFL|DFFL|DLL)} [get_name [get_lib_cells -of_objects [$pin instance]]]
}

# Roots of the trees, at the clock muxes. A register of the clock that hangs ahead of its root (the
# divider flops on the clk_dac port net) is marked so.
set tree_roots {
    clk_dac  u_clock_divider/u_mux_dac/u_cell/Y
    clk_h    u_clock_divider/u_mux_h/u_cell/Y
    clk_q    u_clock_divider/u_mux_q/u_cell/Y
    pclk     u_mux_p/u_cell/Y
}

# Clock-pin arrivals, late and early, of the edge that clocks each register
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    puts $table [join [list clock $name [format %.3f $period]] \t]
    set in_tree {}
    if {[dict exists $tree_roots $name]} {
        foreach pin [get_fanout -from [get_pins [dict get $tree_roots $name]] -flat] {
            dict set in_tree [get_full_name $pin] 1
        }
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
        if {[regexp {^ICG} $cell]} continue
        with_output_to_variable arrivals { report_arrival $pin }
        set falling [is_falling_edge $pin]
        set edge [expr {$falling ? "v" : "^"}]
        set transition [expr {$falling ? "f" : "r"}]
        set found 0
        foreach line [split $arrivals \n] {
            if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> arrival_clock arrival_edge rise_early rise_late fall_early fall_late]} {
                continue
            }
            if {$arrival_clock ne $name || $arrival_edge ne $edge} continue
            set early [expr {$transition eq "r" ? $rise_early : $fall_early}]
            set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "no arrival of $name at [get_full_name $pin]: $line"
            }
            # The falling edge stands half a period after the rising one.
            if {$falling} {
                set early [expr {$early - $period / 2}]
                set late [expr {$late - $period / 2}]
            }
            set place [expr {![dict size $in_tree] || [dict exists $in_tree [get_full_name $pin]] ? "tree" : "ahead"}]
            puts $table [join [list sink $name [get_full_name $pin] $cell $place [format %.1f $late] [format %.1f $early]] \t]
            set found 1
        }
        if {!$found} {
            error "no arrival of $name at [get_full_name $pin]"
        }
    }
}

# Paths among the three converter clocks, one line for each start and end register. Endpoints come from
# the timer, and each endpoint's start registers from its fan-in.
proc worst_path {start end_pin delay launch capture} {
    set path_ends [find_timing_paths -from $start -to $end_pin -path_delay $delay -group_path_count 16 \
        -endpoint_path_count 16]
    foreach path_end $path_ends {
        if {[get_name [$path_end startpoint_clock]] eq $launch && [get_name [$path_end endpoint_clock]] eq $capture} {
            return $path_end
        }
    }
    return ""
}

proc clock_pin_of {pins inst} {
    foreach pin $pins {
        if {[get_full_name [$pin instance]] eq [get_full_name $inst] && [get_property $pin direction] eq "input"} {
            return [get_full_name $pin]
        }
    }
    error "no clock pin of [get_full_name $inst] on its path"
}

set converter_clocks {}
foreach name {clk_dac clk_h clk_q} {
    if {[llength [get_clocks -quiet $name]]} {
        lappend converter_clocks $name
    }
}
set path_limit 100000
foreach launch $converter_clocks {
    foreach capture $converter_clocks {
        if {$launch eq $capture} continue
        set endpoints {}
        foreach delay {max min} {
            set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count $path_limit -endpoint_path_count 1]
            if {[llength $path_ends] >= $path_limit} {
                error "more than $path_limit endpoints from $launch to $capture"
            }
            foreach path_end $path_ends {
                dict set endpoints [get_full_name [$path_end endpoint]] [$path_end endpoint]
            }
        }
        dict for {end_name end_pin} $endpoints {
            foreach start [get_fanin -to $end_pin -startpoints_only] {
                if {[$start is_top_level_port]} continue
                set inst [$start instance]
                set setup [worst_path $inst $end_pin max $launch $capture]
                set hold [worst_path $inst $end_pin min $launch $capture]
                if {$setup eq "" && $hold eq ""} continue
                set any [expr {$setup ne "" ? $setup : $hold}]
                set start_clock_pin [clock_pin_of [[$any path] pins] $inst]
                set end_clock_pin [get_full_name [lindex [[$any target_clk_path] pins] 0]]
                set setup_slack [expr {$setup ne "" ? [picoseconds [$setup slack]] : "none"}]
                set hold_slack [expr {$hold ne "" ? [picoseconds [$hold slack]] : "none"}]
                puts $table [join [list path [$any check_role] $launch $capture [get_full_name $inst] $start_clock_pin \
                    $end_name $end_clock_pin $setup_slack $hold_slack] \t]
            }
        }
    }
}

puts $table end
close $table
file rename -force $::env(CHECK_OUTPUT).part $::env(CHECK_OUTPUT)
