# Spare cells for a later metal-only change: sets of gates, a scan flop and tie cells on a grid over the
# core, every input on its set's tie-low net and every output free

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# kinds and masters of a set, the number of sets and the distance limit
set spare_kinds {}
set channel [open $compact_dir/spare_cells.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line key value master
    if {$key in {sets distance_um}} {
        set spare_$key $value
    } elseif {$key eq "cell"} {
        lappend spare_kinds $value $master
    } else {
        error "spare cells: cannot read the line '$line'"
    }
}
close $channel

# The grid has 7 columns and 5 rows of equal cells over the core, and a set stands at each cell's
# centre (21.6 um apart across, 23.2 um up). Where the centre lies on a macro, its halo or a pin channel,
# the set moves to the nearest free point within 6 um, and a grid cell with no such point gets no set.
# A longer move would crowd the band, whose strips beside the bank rows lie 9 um from the centres above
# the banks. No register is then more than about 23 um (Manhattan) from a set where the grid is whole.
set columns 7
set rows 5
set reach [expr {round(2.0 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        # the clock spine, fixed at the centre before placement
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A set's row of cells, from x1 to x2 at height y, must clear every keep-out and stay in the core.
proc free_span {x1 x2 y} {
    global keep_outs core
    if {$x1 < [$core xMin] || $x2 > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x1 < $right && $x2 > $left && $y >= $bottom && $y <= $top} {
            return 0
        }
    }
    return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed_sets 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set cell_width [expr {[$core dx] / $columns}]
        set cell_height [expr {[$core dy] / $rows}]
        set centre_x [expr {[$core xMin] + round($cell_width * ($column + 0.5))}]
        set centre_y [expr {[$core yMin] + round($cell_height * ($row + 0.5))}]

        # candidate points by distance from the centre, 1 um apart
        set width 0
        foreach {kind master_name} $spare_kinds {
            incr width [[$db findMaster $master_name] getWidth]
        }
        set step $dbu
        set candidates {}
        for {set dx [expr {-int($cell_width / 2 / $step)}]} {$dx <= int($cell_width / 2 / $step)} {incr dx} {
            for {set dy [expr {-int($cell_height / 2 / $step)}]} {$dy <= int($cell_height / 2 / $step)} {incr dy} {
                if {abs($dx) + abs($dy) > 6} continue
                lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$centre_x + $dx * $step}] [expr {$centre_y + $dy * $step}]]
            }
        }
        set found 0
        foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
            lassign $candidate distance x y
            set x [expr {$x - $width / 2}]
            set x [expr {$x - ($x - [$core xMin]) % $site_width}]
            set y [expr {$y - ($y - [$core yMin]) % $row_height}]
            if {[free_span $x [expr {$x + $width}] $y] && [free_span $x [expr {$x + $width}] [expr {$y + $row_height}]]} {
                set found 1
                break
            }
        }
        if {!$found} continue

        # cells side by side along one row
        set name spare_${row}_${column}
        set low_net [odb::dbNet_create $block ${name}_low]
        foreach {kind master_name} $spare_kinds {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            if {$kind eq "tielo"} {
                [$inst findITerm L] connect $low_net
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $low_net
                }
            }

            # Repair and sizing leave the spare gates alone; the flop stays free, since the tree builder
            # stops on a flop that it may not touch.
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        incr placed_sets
    }
}
if {$placed_sets != $spare_sets} {
    error "spare cells: placed $placed_sets sets, the list asks for $spare_sets"
}
connect_supplies
puts "spare cells: $placed_sets sets of [expr {[llength $spare_kinds] / 2}] cells"
