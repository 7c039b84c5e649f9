# Clock arrivals at the registers, for balancing the trees and for the stage reports. Times are the late
# arrival of each register's active edge with the SDC's derates, in ps, at the slowest corner loaded.

# Divider flops: clocked from the clk_dac port through buffers alone, ahead of the clk_dac mux
proc divider_flops {} {
    set port_net [[[ord::get_db_block] findBTerm clk_dac] getNet]
    set names {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            if {$net eq $port_net} {
                lappend names [get_full_name [$pin instance]]
                break
            }
            set buffer ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq ""} break
            set net [[$buffer findITerm A] getNet]
        }
    }
    return $names
}

proc is_macro {inst} {
    [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# {instance arrival} of the flops clocked by one clock, macros and the given instances left out
proc register_arrivals {clock {skip {}}} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [$pin instance]
        if {[is_macro $inst]} continue
        set name [get_full_name $inst]
        if {$name in $skip} continue
        set edge [expr {[regexp {^(SDFL|DFFL)} [get_property [get_property $inst liberty_cell] name]] ? "fall" : "rise"}]
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict set arrivals $name $arrival
    }
    return $arrivals
}

# Clock pins of the macros, with their late arrival
proc macro_arrivals {} {
    set arrivals {}
    foreach inst [get_cells -hierarchical *] {
        if {![is_macro $inst]} continue
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "input"} continue
            if {![get_property $pin is_register_clock]} continue
            set arrival [get_property $pin arrival_max_rise]
            dict set arrivals [get_full_name $pin] [expr {$arrival eq "" ? "INF" : $arrival}]
        }
    }
    return $arrivals
}

proc mean_of {arrivals} {
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}
}

# Largest clock arrival difference between the two registers of any path from one clock to another,
# with the pair that has it
proc crossing_skew {from to arrivals} {
    set worst 0.0
    set pair {}
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
        set endpoint [get_property $path_end endpoint]
        set capture [get_full_name [$endpoint instance]]
        if {![dict exists $arrivals $to $capture]} continue
        foreach start [get_fanin -to $endpoint -startpoints_only] {
            if {[$start is_top_level_port]} continue
            set launch [get_full_name [$start instance]]
            if {![dict exists $arrivals $from $launch]} continue
            set skew [expr {abs([dict get $arrivals $from $launch] - [dict get $arrivals $to $capture])}]
            if {$skew > $worst} {
                set worst $skew
                set pair [list $launch $capture]
            }
        }
    }
    list $worst [llength $ends] $pair
}
