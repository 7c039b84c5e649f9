# First functional ECO on the released database: the cones that flow/eco_cones.py found in the patched
# netlist are copied in, the logic they replace is swept, and only the changed nets are routed again

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_wire_values
set_layers
set_layout_dont_use
set stage_dir $::env(FLOW_STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set record [open $stage_dir/eco1.txt w]

# Start: the sign-off parasitics of the released layout, one corner each
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
}
puts $record "before setup_ss [format %.1f [worst_slack -max -corner ss]] hold_ff [format %.1f [worst_slack -min -corner ff]]"

source $::env(ECO_CONES)

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Names in the database escape the hierarchy divider and bus brackets, as synthesis wrote them flat.
proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc inst_of {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the released layout"
    }
    return $inst
}

proc net_at {inst_name pin} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $inst_name/$pin"
    }
    return [$iterm getNet]
}

# Source nets are looked up before anything changes: a register or macro output by its pin, a port by the
# net after its input buffer.
set source_nets [dict create]
dict for {name reference} $eco_sources {
    lassign $reference kind where pin
    if {$kind eq "pin"} {
        dict set source_nets $name [net_at $where $pin]
    } else {
        set net [[$block findBTerm $where] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[lindex $loads 0] getInst] findITerm Y]
            set net [$net getNet]
        }
        dict set source_nets $name $net
    }
}

# Every placed cell keeps its place: it is locked through the placement of the new cells.
set released_status [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers

set touched_nets [dict create]
set new_insts {}
set sweep_start {}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

# Input pins that the ECO connects anew; their hold is checked once the cells are placed.
set new_loads {}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    touch $net
    if {[$iterm isInputSignal] && $pin ne "CLK"} {
        lappend ::new_loads $iterm
    }
}

set eco_net_objects [dict create]
proc eco_net {name} {
    if {![dict exists $::eco_net_objects $name]} {
        dict set ::eco_net_objects $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::eco_net_objects $name]
}

proc net_for {kind name} {
    switch $kind {
        net { return [eco_net $name] }
        source {
            if {![dict exists $::source_nets $name]} {
                error "source net $name was not resolved"
            }
            return [dict get $::source_nets $name]
        }
        default { error "connection kind $kind" }
    }
}

# Replaced registers: the old flop goes, and its scan neighbour takes its scan input, since the new
# flop has an asynchronous clear and no scan pins. Its output net stays.
set scan_removed {}
set replaced_location [dict create]
foreach entry $eco_added {
    lassign $entry name master connections replaces scan
    if {$replaces eq ""} continue
    set old [inst_of $replaces]
    set location [$old getLocation]
    set scan_net [[$old findITerm SI] getNet]
    set output [[$old findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $scan_net
            touch $scan_net
            lappend new_loads $iterm
            puts $record "scan: [[$iterm getInst] getName] takes [$scan_net getName], the scan input of $replaces"
        }
    }
    foreach bterm [$output getBTerms] {
        error "replaced register $replaces drives port [$bterm getName]"
    }
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            lappend sweep_start $net
        }
    }
    lappend scan_removed $replaces
    odb::dbInst_destroy $old
    dict set replaced_location [db_name $name] $location
}

# Added registers and the copied cells
proc place_near {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            set box [$neighbour getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    return $count
}

# A new flop that the flow's swap would make a scan flop is placed as its SDFH or SDFL twin, and joins
# a chain once it is placed.
set scan_new {}
foreach entry $eco_added {
    lassign $entry name master connections replaces scan
    if {$scan eq "scan"} {
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge size flavour]} {
            error "no scan twin for $master"
        }
        set master SDF${edge}x${size}_ASAP7_75t_$flavour
    }
    set inst [odb::dbInst_create $block [master_of $master] [db_name $name]]
    lappend new_insts $inst
    if {$scan eq "scan"} {
        lappend scan_new $inst
    }
    foreach {pin kind target} $connections {
        if {$kind eq "clock"} {
            connect $inst $pin [net_at $target CLK]
        } else {
            connect $inst $pin [net_for $kind $target]
        }
    }
}

foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [master_of $master] $name]
    lappend new_insts $inst
    foreach {pin kind target} $connections {
        connect $inst $pin [net_for $kind $target]
    }
}

# Endpoints of unchanged registers and macros move to the copied cones.
foreach entry $eco_endpoints {
    lassign $entry name pin kind target
    set iterm [[inst_of $name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        touch $old_net
        lappend sweep_start $old_net
        $iterm disconnect
    }
    $iterm connect [net_for $kind $target]
    touch [net_for $kind $target]
    lappend new_loads $iterm
}

# Logic left without a load is swept, gate by gate, back from the nets that lost their loads.
set swept 0
set pending $sweep_start
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 0} continue
    if {$driver eq "" || [[$driver getMaster] isBlock]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} {
        if {$driver eq ""} {
            dict unset touched_nets [$net getName]
            odb::dbNet_destroy $net
        }
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
            touch $input_net
            lappend pending $input_net
        }
    }
    puts $record "swept [$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr swept
}

connect_supplies

# Placement: the new cells start where their pins are, each replaced register where the old one was,
# and are legalized with every released cell locked.
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]] && [$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
        set name [$inst getName]
        if {[dict exists $replaced_location $name]} {
            $inst setLocation {*}[dict get $replaced_location $name]
            $inst setPlacementStatus PLACED
        } else {
            place_near $inst
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $released_status $name]
    }
}
check_placement

# Each new scan flop goes into the chain after the nearest chained flop, which hands it its scan
# enable too.
set scan_inserted {}
foreach inst $scan_new {
    lassign [$inst getLocation] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
        if {[lsearch -exact $scan_new $other] >= 0} continue
        set next ""
        foreach iterm [[[$other findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_next $next
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no chained flop to follow for [$inst getName]"
    }
    set chain_net [[$best findITerm QN] getNet]
    connect $inst SI $chain_net
    connect $inst SE [[$best findITerm SE] getNet]
    $best_next disconnect
    $best_next connect [[$inst findITerm QN] getNet]
    lappend new_loads $best_next
    touch [[$inst findITerm QN] getNet]
    lappend scan_inserted [$best getName] [$inst getName]
    puts $record "scan: [$inst getName] follows [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Hold at FF on every pin connected anew, in both modes. A buffer goes in front of a pin with less than
# 20 ps, which keeps 10 ps over the goal for the step from estimated to extracted wires. Shift mode
# replaces the functional constraints for the rest of the session.
set hold_target 20.0
set hold_buffers 0
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    }
    foreach iterm $new_loads {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        for {set round 0} {$round < 4} {incr round} {
            set slack [get_property [get_pins $pin_name] slack_min]
            if {$slack eq "" || $slack >= $hold_target} break
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
                -buffer_name eco1_hold -net_name eco1_hold_net]
            set buffer_inst [sta::sta_to_db_inst $buffer]
            lappend new_insts $buffer_inst
            foreach buffer_pin [$buffer_inst getITerms] {
                if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] ni {POWER GROUND}} {
                    touch [$buffer_pin getNet]
                }
            }
            incr hold_buffers
            puts $record "hold: $mode $pin_name [format %.1f $slack] ps, buffer [$buffer_inst getName]"
        }
    }
}
if {$hold_buffers > 0} {
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]] && [$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $released_status $name]
        }
    }
    check_placement
}
connect_supplies

puts $record "cells_added [llength $new_insts]"
puts $record "hold_buffers $hold_buffers"
puts $record "cells_swept $swept"
puts $record "registers_replaced [llength $scan_removed]"
puts $record "nets_touched [dict size $touched_nets]"

# Scan record of the changed layout: the replaced registers leave their chains, and each new scan flop
# follows its neighbour.
set chains {}
set chains_in [open $::env(ECO_SCAN_RECORD) r]
while {[gets $chains_in line] >= 0} {
    if {[regexp {^chain } $line]} {
        lappend chains [list [join [lrange [split $line " "] 0 3] " "] {}]
    } elseif {[string trim $line] ne ""} {
        set flops [lindex $chains end 1]
        set flop [string trim $line]
        set plain [string map {\\ {}} $flop]
        if {[lsearch -exact $scan_removed $plain] >= 0} continue
        lappend flops $flop
        foreach {after inserted} $scan_inserted {
            if {$plain eq [string map {\\ {}} $after]} {
                lappend flops $inserted
            }
        }
        lset chains end 1 $flops
    }
}
close $chains_in
set chains_out [open $stage_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain header flops
    puts $chains_out [format "%s length %d first %s last %s" $header [llength $flops] [lindex $flops 0] [lindex $flops end]]
    foreach flop $flops {
        puts $chains_out "  $flop"
    }
}
close $chains_out

# Routing of the changed nets alone: their old wires go, and the router keeps every other wire.
global_route -start_incremental
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
connect_supplies
puts $record "nets_rerouted [dict size $touched_nets]"
close $record

write_stage eco1
