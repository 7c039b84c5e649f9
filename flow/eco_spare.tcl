# Metal-only change on a final database: spare cells join the design by their pins alone, used flops take
# a clock leaf of their own domain, and only the nets whose pins changed are routed again. No cell is
# added, removed, resized or moved.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FLOW_INPUT)
set stage_dir $::env(FLOW_STAGE_DIR)
set block [ord::get_db_block]
set record [open $stage_dir/eco_spare.txt w]
source $::env(ECO_MAPPING)

# Names in the database escape the hierarchy divider and bus brackets, as synthesis wrote them flat.
proc inst_of {name} {
    set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc iterm_of {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    return $iterm
}

# every cell's master and place before the change
set start_cells {}
foreach inst [$block getInsts] {
    set origin [$inst getOrigin]
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}$origin [$inst getOrient]]
}

# source nets, looked up before anything changes
set nets {}
dict for {name reference} $eco_sources {
    set net [[iterm_of {*}$reference] getNet]
    if {$net eq "NULL"} {
        error "no net on [join $reference /] for $name"
    }
    dict set nets $name $net
}

# A flop's clock is the leaf nearest to it among the leaves of its reference register's tree. A tree is
# told by its root: the net reached by walking up from a leaf through buffers and inverters.
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getInst] getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no root above [$net getName]"
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves: nets that a buffer drives and that reach the clock pin of a register.
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $net [$driver getInst]]
            break
        }
    }
}

set clock_nets {}
dict for {flop reference} $eco_flops {
    set root [tree_root [[iterm_of $reference CLK] getNet]]
    lassign [center_of [inst_of $flop]] x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver
        if {[tree_root $net] ne $root} continue
        lassign [center_of $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq {}} {
        error "no clock leaf of $reference's tree for $flop"
    }
    dict set clock_nets $flop [lindex $best 0]
    puts $record [format "clock %s %s root %s distance_um %.1f" $flop [[lindex $best 0] getName] $root \
        [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
}

# Every net that loses or gains a pin loses its wires too.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set ::touched [$net getName] $net
    }
}

# The spare cells and their tie nets are kept from the tools by dont_touch, which is lifted for the
# change and set again after it.
set kept {}
proc join_net {iterm net} {
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::kept $object
        }
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

global_route -start_incremental

dict for {flop net} $clock_nets {
    join_net [iterm_of $flop CLK] $net
}

set used {}
set used_pins {}
dict for {flop net} $clock_nets {
    lappend used_pins "used_pin $flop CLK [$net getName]"
}
foreach {inst pin name} $eco_connections {
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block eco_$name]
        if {$net eq "NULL"} {
            error "cannot create net eco_$name"
        }
        dict set nets $name $net
    }
    join_net [iterm_of $inst $pin] [dict get $nets $name]
    if {[string match spare_* $inst]} {
        dict set used $inst 1
        lappend used_pins "used_pin $inst $pin [[dict get $nets $name] getName]"
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_spare_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
connect_supplies

# The check's own fault run moves one cell by its width.
if {[info exists ::env(ECO_FAULT_MOVE)]} {
    set inst [inst_of $::env(ECO_FAULT_MOVE)]
    lassign [$inst getOrigin] x y
    $inst setOrigin [expr {$x + [[$inst getMaster] getWidth]}] $y
}

# No cell may have changed its master, place or orientation, and none may have come or gone.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set origin [$inst getOrigin]
    if {![dict exists $start_cells $name] ||
            [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}$origin [$inst getOrient]]} {
        puts $record "changed_cell $name"
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "the change moved, resized, added or removed cells: [lrange $moved 0 9]"
}

# The scan record gains each stitched flop ahead of the register that it now feeds.
if {![info exists eco_scan]} {
    set eco_scan {}
}
set stitched {}
dict for {flop register} $eco_scan {
    set link [[iterm_of $register SI] getNet]
    if {$link ne [[iterm_of $flop QN] getNet]} {
        error "$register takes its scan input from [$link getName], not from $flop"
    }
    if {[[iterm_of $flop SE] getNet] ne [[iterm_of $register SE] getNet]} {
        error "$flop and $register have different scan enables"
    }
    dict set stitched [[inst_of $register] getName] $flop
}
set chains_in [open $::env(ECO_SCAN_RECORD)]
set chains_out [open $stage_dir/scan_chains.txt w]
set lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set chain {}
set members {}
proc flush_chain {} {
    if {$::chain eq ""} {
        return
    }
    if {![regexp {^chain (\S+) (\S+) (\S+) length } $::chain -> number input output]} {
        error "unread chain line in $::env(ECO_SCAN_RECORD): $::chain"
    }
    puts $::chains_out "chain $number $input $output length [llength $::members]\
        first [lindex $::members 0] last [lindex $::members end]"
    foreach member $::members {
        puts $::chains_out "  $member"
    }
}
foreach line $lines {
    if {[string match "chain *" $line]} {
        flush_chain
        set chain $line
        set members {}
        continue
    }
    set name [string trim $line]
    if {[dict exists $stitched $name]} {
        lappend members [dict get $stitched $name]
        dict unset stitched $name
    }
    lappend members $name
}
flush_chain
close $chains_out
if {[dict size $stitched]} {
    error "no chain in $::env(ECO_SCAN_RECORD) holds [dict keys $stitched]"
}

foreach inst [lsort [dict keys $used]] {
    puts $record "used $inst [[[inst_of $inst] getMaster] getName]"
}
puts $record [join $used_pins \n]
puts $record "cells_used [dict size $used]"
puts $record "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $record "rerouted $name"
}
close $record
puts "spare change: [dict size $used] spare cells used, [dict size $touched] nets routed again"

write_stage eco_spare
