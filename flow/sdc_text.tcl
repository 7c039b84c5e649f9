# SDC files as text, for the hand-off scripts

# Commands and object queries that a plain hand-off SDC may hold
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set sdc_queries {
    get_ports get_pins get_clocks get_lib_cells get_cells get_nets all_inputs all_outputs all_clocks all_registers
}

# Each line of the file as a list item, {comment TEXT}, {blank} or {command TEXT}, with the continuation
# lines of a command joined to it
proc split_commands {text} {
    set items {}
    set pending ""
    foreach line [split $text \n] {
        if {$pending ne ""} {
            append pending \n $line
        } elseif {[string match "#*" [string trim $line]]} {
            lappend items [list comment $line]
            continue
        } elseif {[string trim $line] eq ""} {
            lappend items [list blank]
            continue
        } else {
            set pending $line
        }
        if {[info complete $pending] && ![regexp {\\$} $pending]} {
            lappend items [list command $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "unfinished command at the end: $pending"
    }
    return $items
}

proc read_commands {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return [split_commands $text]
}

proc command_name {command} {
    regexp {^\s*(\S+)} $command -> name
    return $name
}

# What keeps a command from being plain SDC: a command or query of another kind, a variable or an
# expansion. Words in braces are taken as they stand, as Tcl takes them.
proc plain_sdc_faults {command} {
    global sdc_commands sdc_queries
    set faults {}
    set name [command_name $command]
    if {$name ni $sdc_commands} {
        lappend faults "$name is no SDC command"
    }
    if {[string first "\{*\}" $command] >= 0} {
        lappend faults "an argument is expanded"
    }
    regsub -all {\\.} $command {} bare
    regsub -all {\{[^{}]*\}} $bare {} bare
    foreach {- query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$query ni $sdc_queries} {
            lappend faults "$query is no object query"
        }
    }
    if {[string first "\$" $bare] >= 0} {
        lappend faults "a variable is left in"
    }
    return $faults
}
