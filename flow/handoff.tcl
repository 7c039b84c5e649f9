# Hand-off views of the final layout, one step a session (HANDOFF_STEP)

source [file join [file dirname [info script]] common.tcl]

set step $::env(HANDOFF_STEP)
if {$step ni {abstract timing check}} {
    error "unknown step $step"
}

# abstract, with a record of the ports as the layout has them
if {$step eq "abstract"} {
    read_db $::env(FLOW_INPUT)
    set block [ord::get_db_block]
    set die [$block getDieArea]

    set record [open $::env(HANDOFF_RECORD) w]
    puts $record [list dbu [$block getDbUnitsPerMicron]]
    puts $record [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $record [list pin [$port getName] [$port getSigType] [$port getIoType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    close $record

    # Every layer in use is closed over the whole die, so the top routes nothing across the block and
    # reaches it only at the pins.
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# timing view of one mode at one corner
if {$step eq "timing"} {
    set ::clock_tree_built 1
    read_stage $::env(FLOW_INPUT)

    # The kit has one set of extraction rules, so the flow's one SPEF serves every corner.
    read_spef $::env(FLOW_SPEF)

    set unloaded [check_annotation $::env(FLOW_SPEF)]
    puts "drivers without parasitics, all without load: $unloaded"

    # The mode's SDC is read as it stands. The model gives each arc by the transition at its related pin,
    # so the SDC's driving cells do not enter the arcs, as the check shows on a view written without them.
    # The setup and hold arcs carry the SDC's derates, the SRAMs' included, but the clock-to-output arcs
    # are written at nominal delay, so the top must derate the block's cell as it derates any other.
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $top $::env(HANDOFF_LIBERTY)
}

# check of the abstract and of one mode's timing views, read back in a fresh session
if {$step eq "check"} {
    set mode $::env(HANDOFF_MODE)
    set corners {ss tt ff}
    set results {}

    proc result {name passed detail} {
        global results
        set line [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
        lappend results $line
        puts $line
    }

    # A part that cannot be read or measured fails.
    proc check {name body} {
        if {[catch {uplevel 1 $body} message]} {
            result $name 0 "cannot check: [lindex [split $message \n] 0]"
        }
    }

    proc microns {value dbu} {
        format %.4f [expr {double($value) / $dbu}]
    }

    # ports and die of the layout
    set record [open $::env(HANDOFF_RECORD)]
    set layout_pins {}
    set layout_types {}
    while {[gets $record line] >= 0} {
        switch [lindex $line 0] {
            dbu { set layout_dbu [lindex $line 1] }
            die { set layout_die [lmap value [lrange $line 1 4] { microns $value $layout_dbu }] }
            pin {
                lassign $line - name type direction layer x1 y1 x2 y2
                dict set layout_types $name [list $type $direction]
                dict lappend layout_pins $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { microns $value $layout_dbu }]]
            }
        }
    }
    close $record

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(HANDOFF_LEF)
    set tech [[ord::get_db] getTech]
    set lef_dbu [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $top]

    check abstract_size {
        set size [list [microns [$master getWidth] $lef_dbu] [microns [$master getHeight] $lef_dbu]]
        set die_size [list [format %.4f [expr {[lindex $layout_die 2] - [lindex $layout_die 0]}]] \
            [format %.4f [expr {[lindex $layout_die 3] - [lindex $layout_die 1]}]]]
        result abstract_size [expr {[$master getType] eq "BLOCK" && $size eq $die_size}] \
            "class [$master getType], [join $size { x }] um, die [join $die_size { x }] um"
    }

    check abstract_pins {
        set faults {}
        set abstract_names {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            lappend abstract_names $name
            if {![dict exists $layout_pins $name]} {
                lappend faults "$name is not a port of the layout"
                continue
            }
            lassign [dict get $layout_types $name] type direction
            if {[$mterm getSigType] ne $type || [$mterm getIoType] ne $direction} {
                lappend faults "$name is [$mterm getSigType] [$mterm getIoType], not $type $direction"
            }
            set shapes {}
            foreach pin [$mterm getMPins] {
                foreach box [$pin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value $lef_dbu }]]
                }
            }
            if {[lsort $shapes] ne [lsort [dict get $layout_pins $name]]} {
                lappend faults "$name has other shapes than in the layout"
            }
        }
        foreach name [dict keys $layout_pins] {
            if {$name ni $abstract_names} {
                lappend faults "$name is missing"
            }
        }
        set layers {}
        dict for {name shapes} $layout_pins {
            foreach shape $shapes {
                dict incr layers "[lindex [dict get $layout_types $name] 0] [lindex $shape 0]"
            }
        }
        set summary "[llength $abstract_names] pins for [dict size $layout_pins] ports, shapes by type and layer: $layers"
        result abstract_pins [expr {![llength $faults]}] [join [concat [list $summary] [lrange $faults 0 9]] "; "]
    }

    # Each routing layer up to the highest pin layer must be closed over the whole die.
    check abstract_obstructions {
        set top_level 0
        dict for {name shapes} $layout_pins {
            foreach shape $shapes {
                set top_level [expr {max($top_level, [[$tech findLayer [lindex $shape 0]] getRoutingLevel])}]
            }
        }
        set closed {}
        foreach box [$master getObstructions] {
            set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value $lef_dbu }]
            if {$edges eq $layout_die} {
                lappend closed [[$box getTechLayer] getName]
            }
        }
        set open {}
        foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {$level > 0 && $level <= $top_level && [$layer getName] ni $closed} {
                lappend open [$layer getName]
            }
        }
        result abstract_obstructions [expr {![llength $open]}] \
            "closed over the die: [lsort -unique $closed][expr {[llength $open] ? ", open: $open" : ""}]"
    }

    # Ports that no view of the mode has an arc for. The registers are addressed by word, so paddr[1:0]
    # have no load. test_mode and scan_en are held by case analysis in both modes, the clock muxes take
    # scan_clk away in functional mode, and shift mode holds clk_dac at 0 and defines no pclk.
    set untimed [dict get {
        func {paddr[0] paddr[1] scan_clk scan_en test_mode}
        shift {clk_dac paddr[0] paddr[1] pclk scan_en test_mode}
    } $mode]

    define_corners {*}$corners
    set clock_ports {}
    foreach corner $corners {
        set library ${top}_${mode}_${corner}
        check arcs_$corner {
            read_liberty -corner $corner [file join $::env(HANDOFF_DIR) $library.lib]
            set cell [get_lib_cells $library/$top]
            set timed {}
            set arcs 0
            foreach arc_set [$cell timing_arc_sets] {
                incr arcs
                foreach end [list [$arc_set from] [$arc_set to]] {
                    if {$end ne "NULL"} {
                        dict set timed [$end name] 1
                    }
                }
                if {[$arc_set role] eq "Reg Clk to Q"} {
                    dict set clock_ports [[$arc_set from] name] 1
                }
            }
            set missing {}
            dict for {name type} $layout_types {
                if {[lindex $type 0] eq "SIGNAL" && ![dict exists $timed $name]} {
                    lappend missing $name
                }
            }
            set unknown {}
            foreach name [dict keys $timed] {
                if {![dict exists $layout_types $name]} {
                    lappend unknown $name
                }
            }
            set passed [expr {[lsort $missing] eq [lsort $untimed] && ![llength $unknown]}]
            result arcs_$corner $passed "$library: $arcs arc sets, ports without an arc: [lsort $missing]\
                (expected [lsort $untimed])[expr {[llength $unknown] ? ", arcs of unknown ports: $unknown" : ""}]"
        }
    }

    # The three views time a wrapper around one instance of the block, behind propagated clocks.
    check clock_to_output {
        set buses {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set name [$mterm getName]
            set index ""
            regexp {^(.*)\[([0-9]+)\]$} $name -> name index
            dict set directions $name [string tolower [$mterm getIoType]]
            dict lappend buses $name {*}$index
        }
        set wrapper [open handoff_check.v w]
        puts $wrapper "module handoff_check ([join [dict keys $buses] {, }]);"
        dict for {name indices} $buses {
            set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
            puts $wrapper "  [dict get $directions $name] $range$name;"
        }
        puts $wrapper "  $top u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
        read_verilog handoff_check.v
        link_design handoff_check

        foreach port [dict keys $clock_ports] {
            create_clock -name $port -period 10000 [get_ports $port]
        }
        set_propagated_clock [all_clocks]
        foreach clock [all_clocks] {
            set_output_delay 0 -clock $clock -add_delay [all_outputs]
        }

        set faults {}
        set worst {}
        set compared 0
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set arrivals {}
            foreach corner $corners {
                set path [lindex [find_timing_paths -path_delay max -corner $corner -to $port] 0]
                if {$path eq ""} break
                dict set arrivals $corner [sta::time_sta_ui [$path data_arrival_time]]
            }
            if {[dict size $arrivals] == 0} continue
            incr compared
            if {[dict size $arrivals] != [llength $corners]} {
                lappend faults "$name is timed at some corners only"
                continue
            }
            if {!([dict get $arrivals ff] < [dict get $arrivals ss])} {
                lappend faults [format "%s ff %.1f ps, not below ss %.1f ps" $name [dict get $arrivals ff] [dict get $arrivals ss]]
            }
            foreach corner $corners {
                if {![dict exists $worst $corner] || [dict get $arrivals $corner] > [lindex [dict get $worst $corner] 0]} {
                    dict set worst $corner [list [dict get $arrivals $corner] $name]
                }
            }
        }
        if {![dict size $worst]} {
            lappend faults "no output has a clock-to-output arc"
        }
        set summary [join [lmap corner $corners {
            if {![dict exists $worst $corner]} continue
            format "%s %.1f ps (%s)" $corner {*}[dict get $worst $corner]
        }] ", "]
        result clock_to_output [expr {![llength $faults]}] \
            [join [concat [list "$compared outputs, clocks [dict keys $clock_ports], latest at $summary"] [lrange $faults 0 9]] "; "]
    }

    set result_file [open $::env(HANDOFF_RESULT) w]
    puts $result_file [join $results "\n"]
    close $result_file
    if {[llength [lsearch -all -inline $results FAIL*]]} {
        exit 1
    }
}
