# Electrical repair on the routed database: drivers whose nets break the slew, capacitance or fanout
# limits on the extracted wires are resized or buffered, the new and resized cells are legalized with
# every other cell locked, and only the nets that they touch are routed again.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_INPUT)
set stage_dir $::env(FLOW_STAGE_DIR)
set block [ord::get_db_block]
set record [open $stage_dir/eco.txt w]

proc electrical_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    regexp -all {VIOLATED} $text
}

# Both modes hold scan_en and test_mode constant, so the timer gives their buffer trees no slew, while
# sign-off's electrical check judges those nets as any other. They are left free here.
unset_case_analysis [get_ports {scan_en test_mode}]

# The trees are repaired either with the wide margin below or, where a layout's settings ask for
# 'cause', with the timer reading the extracted wires and the ordinary margin.
set scan_tree_repair [expr {[info exists ::scan_tree_repair] ? $::scan_tree_repair : "margin"}]
if {$scan_tree_repair ni {margin cause}} {
    error "scan_tree_repair must be margin or cause, not $scan_tree_repair"
}

# Extraction alone leaves the timer without wires, so in 'cause' the result goes through a SPEF.
proc read_extracted_wires {stage_dir} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/eco_check.spef
    read_spef $stage_dir/eco_check.spef
}

# Worst slew on the trees, in ps
proc worst_tree_slew {tree_nets} {
    set worst 0.0
    dict for {name net} $tree_nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return [format %.1f $worst]
}

# extracted wires of the routed database
if {$scan_tree_repair eq "cause"} {
    read_extracted_wires $stage_dir
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set before [electrical_violations]
puts $record "violations_before $before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/violations_before.rpt

# Every cell and its master before repair, so that the touched ones can be found after it
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets of the buffer trees of scan_en and test_mode
proc scan_tree_nets {block} {
    set tree_nets {}
    foreach port {scan_en test_mode} {
        set pending [list [[$block findBTerm $port] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            dict set tree_nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $tree_nets
}
set tree_nets [scan_tree_nets $block]
puts $record "scan_trees nets [dict size $tree_nets]"
if {$scan_tree_repair eq "cause"} {
    puts $record "scan_tree_repair cause"
    puts $record "scan_tree_worst_slew_before_ps [worst_tree_slew $tree_nets]"
}

global_route -start_incremental
if {$scan_tree_repair eq "cause"} {
    repair_design -slew_margin 10 -cap_margin 10
} else {
    # The trees span the die. The plain extraction never reaches the timer, which read them without
    # wires at 205 ps where sign-off read 336 ps at SS (rebuffer173 of the first kept layout, over the
    # 320 ps limit). They are repaired first, alone, with a margin that covers that ratio of 1.64, and
    # then every net with a tenth.
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $tree_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design -slew_margin 45 -cap_margin 45
    foreach net $held {
        $net setDoNotTouch 0
    }
    repair_design -slew_margin 10 -cap_margin 10
}

# new and resized cells move; the rest stays where it was routed
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
connect_supplies
check_placement

# Only the nets on the changed cells lose their wires and are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
connect_supplies

if {$scan_tree_repair eq "cause"} {
    read_extracted_wires $stage_dir
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set after [electrical_violations]
puts $record "cells_changed [llength $changed]"
puts $record "nets_rerouted [dict size $touched]"
puts $record "violations_after $after"
if {$scan_tree_repair eq "cause"} {
    puts $record "scan_tree_worst_slew_after_ps [worst_tree_slew [scan_tree_nets $block]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/violations_after.rpt
close $record
puts "eco repair: [llength $changed] cells changed, [dict size $touched] nets routed again, violations $before -> $after"

write_stage eco
