# Worst setup and hold slack through each spare cell that the change used, at the session's corner

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)

set corner [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
set report [open $::env(FLOW_REPORT) w]

# the used cells, from the change's record
set used {}
set record [open $::env(ECO_RECORD)]
foreach line [split [read $record] \n] {
    if {[regexp {^used (\S+) } $line -> name]} {
        lappend used $name
    }
}
close $record
if {[llength $used] == 0} {
    error "$::env(ECO_RECORD) names no used cell"
}

# A flop is timed at its D pin and from its clock pin, a gate through its output.
proc worst {check args} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "unconstrained"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach name $used {
    set inst [get_cells $name]
    if {[get_pins -quiet $name/CLK] ne ""} {
        set pins [list to [list -to [get_pins $name/D]] scan [list -to [get_pins $name/SI]] \
            from [list -from [get_pins $name/CLK]]]
    } else {
        set pins [list through [list -through [get_pins $name/Y]]]
    }
    foreach {kind option} $pins {
        puts $report [format "%s %s %-7s %s setup_ps %s hold_ps %s" $corner $name $kind \
            [get_full_name [get_nets -of_objects [get_pins [expr {$kind eq "from" ? "$name/QN" : [lindex $option 1]}]]]] \
            [worst max {*}$option] [worst min {*}$option]]
    }
}

# The changed flag's crossing to pclk, timed under the constraints' maximum delay. Shift mode has one
# clock and no crossing.
if {[get_clocks -quiet pclk] eq ""} {
    close $report
    exit
}
set flag [get_cells u_sequencer/walk_error*]
if {[llength $flag] != 1} {
    error "no single walk_error register in the sequencer"
}
set paths [find_timing_paths -path_delay max -from $flag -to [get_clocks pclk] -group_path_count 100 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "no timed path from [get_full_name $flag] to pclk"
}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "crossing %s %s %s max_delay_slack_ps %.1f" $corner [get_full_name $flag] $end \
        [get_property $path slack]]
}
close $report
