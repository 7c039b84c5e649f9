# The timing views against the block's own flat timing, one step a session (HANDOFF_STEP)

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/sdc_text.tcl

set step $::env(HANDOFF_STEP)
if {$step ni {flat view driver}} {
    error "unknown step $step"
}

# Ports compared one by one: clock to output, setup and hold of an input
set compared_ports [dict get {
    func {{dac_i[0]} {mon_data[0]} {prdata[0]}}
    shift {{scan_out[0]} {scan_in[0]}}
} $::env(HANDOFF_MODE)]
set tolerance 3.0

proc write_result {lines} {
    puts [join $lines \n]
    set result [open $::env(HANDOFF_RESULT) w]
    puts $result [join $lines \n]
    close $result
}

# {command clock ports} of every port delay of the hand-off SDC. The delays are taken as zero and
# without their reference pin, whose register a top with the view does not have.
proc port_delays {sdc} {
    set delays {}
    foreach item [read_commands $sdc] {
        lassign $item kind command
        if {$kind ne "command"} continue
        set name [command_name $command]
        if {$name ni {set_input_delay set_output_delay}} continue
        regsub {\-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command "" command
        set words [uplevel #0 "list [string range [string trimleft $command] [string length $name] end]"]
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        set delay [list $name $clock [lmap port [lindex $words end] { get_full_name $port }]]
        if {$delay ni $delays} {
            lappend delays $delay
        }
    }
    return $delays
}

proc zero_port_delays {delays} {
    foreach delay $delays {
        lassign $delay command clock ports
        $command 0 -clock [get_clocks $clock] [get_ports $ports]
    }
}

proc picoseconds {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

# For each delayed port: the late and early arrival at an output, or the setup and hold slack of an input
proc port_figures {delays} {
    set figures {}
    foreach delay $delays {
        lassign $delay command clock ports
        foreach port [get_ports $ports] {
            set name [get_full_name $port]
            set values {}
            foreach side {max min} {
                if {$command eq "set_output_delay"} {
                    set path [lindex [find_timing_paths -path_delay $side -to $port] 0]
                    lappend values [expr {$path eq "" ? "none" : [picoseconds [$path data_arrival_time]]}]
                } else {
                    set path [lindex [find_timing_paths -path_delay $side -from $port] 0]
                    lappend values [expr {$path eq "" ? "none" : [picoseconds [$path slack]]}]
                }
            }
            dict set figures $name [list [expr {$command eq "set_output_delay" ? "output" : "input"}] $clock {*}$values]
        }
    }
    return $figures
}

# the block's own flat timing: the hand-off netlist, SPEF and constraints, with zero port delays and
# no clock uncertainty
if {$step eq "flat"} {
    set ::env(FLOW_CORNERS) $::env(HANDOFF_CORNER)
    read_kit
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
    read_spef $::env(HANDOFF_SPEF)

    set sdc $::env(HANDOFF_SDC)
    foreach item [read_commands $sdc] {
        lassign $item kind command
        if {$kind eq "command" && [command_name $command] ni {set_input_delay set_output_delay set_clock_uncertainty}} {
            uplevel #0 $command
        }
    }
    set delays [port_delays $sdc]
    zero_port_delays $delays

    set table [open $::env(HANDOFF_TABLE) w]
    dict for {name values} [port_figures $delays] {
        puts $table [list $name {*}$values]
    }
    close $table
}

# One view read as the top must read it: a wrapper around one instance, the SDC's clocks, drivers and
# loads on its ports, and the top's own OCV derate on every cell, the block's included. Its figures are
# then compared with the flat timing's.
if {$step eq "view"} {
    set corner $::env(HANDOFF_CORNER)
    set library ${top}_$::env(HANDOFF_MODE)_$corner
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(HANDOFF_LEF)
    read_liberty $::env(HANDOFF_LIBERTY)

    # The SDC's driving cells are buffers of the kit.
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_[string toupper $corner]_nldm_220122.lib.gz
    }

    # wrapper
    set master [[ord::get_db] findMaster $top]
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set name [$mterm getName]
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        dict lappend buses $name {*}$index
    }
    set wrapper [open handoff_arcs.v w]
    puts $wrapper "module handoff_arcs ([join [dict keys $buses] {, }]);"
    dict for {name indices} $buses {
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  $top u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog handoff_arcs.v
    link_design handoff_arcs

    # clocks on ports, drivers, loads and design-wide derates
    set sdc $::env(HANDOFF_SDC)
    foreach item [read_commands $sdc] {
        lassign $item kind command
        if {$kind ne "command"} continue
        set name [command_name $command]
        if {($name eq "create_clock" && [regexp {\[get_ports\s+\S+\]\s*$} $command])
                || $name in {set_driving_cell set_load}
                || ($name eq "set_timing_derate" && ![regexp {\]\s*$} $command])} {
            uplevel #0 $command
        }
    }
    set_propagated_clock [all_clocks]
    set delays [port_delays $sdc]
    zero_port_delays $delays
    set view_figures [port_figures $delays]

    # The same ports with the block's cell derated at 1.0 instead, which leaves the clock-to-output arcs
    # without OCV, for the record
    set block_cell [get_lib_cells $library/$top]
    set_timing_derate -early -cell_delay 1.0 $block_cell
    set_timing_derate -late -cell_delay 1.0 $block_cell
    set unit_figures [port_figures $delays]

    set flat_figures {}
    set table [open $::env(HANDOFF_TABLE)]
    while {[gets $table line] >= 0} {
        dict set flat_figures [lindex $line 0] [lrange $line 1 end]
    }
    close $table

    # Each figure is block against view. For an output, a smaller late or a larger early arrival in the
    # view is optimistic; for an input, a larger slack.
    set labels {output {late early} input {setup hold}}
    set details {}
    set arcs_passed 1
    foreach port $compared_ports {
        if {![dict exists $flat_figures $port] || ![dict exists $view_figures $port]} {
            lappend details "$port not timed"
            set arcs_passed 0
            continue
        }
        lassign [dict get $flat_figures $port] kind clock flat_max flat_min
        lassign [dict get $view_figures $port] - - view_max view_min
        lassign [dict get $unit_figures $port] - - unit_max unit_min
        set parts {}
        foreach label [dict get $labels $kind] flat [list $flat_max $flat_min] view [list $view_max $view_min] \
                unit [list $unit_max $unit_min] {
            if {![string is double -strict $flat] || ![string is double -strict $view]
                    || abs($view - $flat) > $tolerance} {
                set arcs_passed 0
            }
            lappend parts "$label $flat/$view (derate 1.0: $unit)"
        }
        lappend details "$port from $clock: [join $parts {, }]"
    }
    set lines [list [format "%s %-22s %s" [expr {$arcs_passed ? "PASS" : "FAIL"}] arcs_$corner \
        "block/view in ps, within $tolerance ps: [join $details {; }]"]]

    set optimistic {}
    set pessimistic {}
    set compared 0
    dict for {port figures} $flat_figures {
        lassign $figures kind clock flat_max flat_min
        if {![dict exists $view_figures $port]} {
            lappend optimistic "$port not in the view"
            continue
        }
        lassign [dict get $view_figures $port] - - view_max view_min
        foreach label [dict get $labels $kind] flat [list $flat_max $flat_min] view [list $view_max $view_min] \
                sign [expr {$kind eq "output" ? {-1 1} : {1 1}}] {
            if {$flat eq "none" && $view eq "none"} continue
            if {$flat eq "none" || $view eq "none"} {
                lappend optimistic "$port $label $flat/$view"
                continue
            }
            incr compared
            set gain [expr {$sign * ($view - $flat)}]
            if {$gain > $tolerance} {
                lappend optimistic [format "%s %s %.1f ps" $port $label $gain]
            } elseif {$gain < -$tolerance} {
                lappend pessimistic [list [expr {-$gain}] "$port $label"]
            }
        }
    }
    set worst [lrange [lsort -real -decreasing -index 0 $pessimistic] 0 2]
    lappend lines [format "%s %-22s %s" [expr {[llength $optimistic] ? "FAIL" : "PASS"}] ports_$corner \
        "$compared figures of [dict size $flat_figures] delayed ports, [llength $optimistic] optimistic in the view by\
        more than $tolerance ps[expr {[llength $optimistic] ? " ([join [lrange $optimistic 0 4] {, }])" : ""}],\
        [llength $pessimistic] pessimistic[expr {[llength $worst] ? ", most [join [lmap entry $worst {
            format "%s %.1f ps" [lindex $entry 1] [lindex $entry 0] }] {, }]" : ""}]"]
    write_result $lines
}

# Clock-to-output arcs of two views written from the same layout, one of them from an SDC without
# set_driving_cell
if {$step eq "driver"} {
    # {pin values} of each timing group of a clock-to-output arc
    proc output_arcs {name} {
        set file [open $name]
        set text [read $file]
        close $file
        set arcs {}
        set pin ""
        set depth 0
        set group ""
        foreach line [split $text \n] {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> found]} {
                set pin $found
            }
            if {$group eq "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
                set group $line
                set depth 0
            } elseif {$group ne ""} {
                append group \n $line
            }
            if {$group ne ""} {
                incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                if {$depth == 0} {
                    if {[regexp {timing_type : (rising_edge|falling_edge);} $group]} {
                        lappend arcs [list $pin [regexp -all -inline {[-0-9.]+(?:e[-+]?[0-9]+)?} \
                            [join [regexp -all -inline {values\([^;]*\);} $group]]]]
                    }
                    set group ""
                }
            }
        }
        return $arcs
    }

    set present [output_arcs $::env(HANDOFF_LIBERTY)]
    set undriven [output_arcs $::env(HANDOFF_UNDRIVEN_LIBERTY)]
    set faults {}
    set largest 0.0
    set largest_pin ""
    if {[llength $present] != [llength $undriven] || ![llength $present]} {
        lappend faults "[llength $present] arcs against [llength $undriven]"
    } else {
        foreach arc $present other $undriven {
            lassign $arc pin values
            lassign $other other_pin other_values
            if {$pin ne $other_pin} {
                lappend faults "$pin against $other_pin"
                continue
            }
            if {[llength $values] != [llength $other_values]} {
                lappend faults "$pin with tables of another size"
                continue
            }
            foreach value $values other_value $other_values {
                if {abs($other_value - $value) > $largest} {
                    set largest [expr {abs($other_value - $value)}]
                    set largest_pin $pin
                }
            }
        }
    }
    set first [lindex $present 0]
    set other [lindex $undriven 0]
    write_result [list [format "%s %-22s %s" [expr {![llength $faults] && $largest <= 0.01 ? "PASS" : "FAIL"}] \
        driving_cell "[file tail $::env(HANDOFF_LIBERTY)] against a view written without set_driving_cell:\
        [llength $present] clock-to-output timing groups, largest difference [format %.2f $largest] ps[expr {$largest_pin ne ""\
        ? " ($largest_pin)" : ""}], first [lindex $first 0] [lindex $first 1 0] ps against [lindex $other 1 0] ps[expr {[llength $faults] ? ", faults: [join [lrange $faults 0 4] {, }]" : ""}]"]]
}
