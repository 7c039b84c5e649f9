# Hold repair on the routed database, for a layout that sets ROUTE_HOLD_ECO: both modes at SS and FF on
# the extracted wires, then the new cells legalized with every other cell locked, and only the nets that
# they touch routed again.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_INPUT)
set stage_dir $::env(FLOW_STAGE_DIR)
set block [ord::get_db_block]
set record [open $stage_dir/hold.txt w]
set margin [expr {[info exists ::route_hold_margin] ? $::route_hold_margin : 15}]

# every cell and its master before repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The extraction reaches the timer through a SPEF, read for each corner; one set of RC serves both.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/hold_check.spef
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $stage_dir/hold_check.spef
}
file delete $stage_dir/hold_check.spef

# Endpoints short of the margin get one buffer in front of their pin, in functional mode and then in
# shift mode, which replaces it for the rest of the session. Repair's own hold pass is not used here,
# since it also pads every endpoint that meets hold narrowly, about 1,000 buffers on this die.
proc buffer_short_endpoints {mode margin record} {
    set inserted 0
    for {set round 0} {$round < 3} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $ends]} break
        foreach path_end $ends {
            set pin [$path_end pin]
            puts $record "short $mode [get_full_name $pin] [sta::format_time [$path_end slack] 1]"
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_stage -net_name hold_stage
            incr inserted
        }
    }
    puts $record [format "hold_%s_after_ps %.1f" $mode [worst_slack -min]]
    return $inserted
}

global_route -start_incremental
puts $record [format "hold_func_before_ps %.1f" [worst_slack -min]]
set inserted [buffer_short_endpoints func $margin $record]
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
puts $record [format "hold_shift_before_ps %.1f" [worst_slack -min]]
incr inserted [buffer_short_endpoints shift $margin $record]
puts $record "buffers_inserted $inserted"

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

# only the nets on the changed cells lose their wires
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
detailed_route -output_drc $stage_dir/hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
connect_supplies

puts $record "cells_changed [llength $changed]"
puts $record "nets_rerouted [dict size $touched]"
close $record
puts "hold repair: [llength $changed] cells changed, [dict size $touched] nets routed again"

write_stage hold
