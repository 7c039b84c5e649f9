# Macro placement of the compact derivative, by query. The data flow is release 1.x's, so the banks fill
# the west in two rows of four, flush with the north and south edges, each pair mirrored (MY to the
# west, R0 to the east) so that both pin edges face one channel. The band between the rows shrinks from
# 46 to 31.8 um, so the descriptor memory leaves its middle for the band's south-west corner, and the
# two calibration register files stand in the east corners with their pins facing west.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name, found [llength $found]"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# place_macro moves a macro by up to a track so that its pins land on the M4 tracks. Where that takes it
# over the core edge, it is placed again one M4 pitch further in.
proc place_at {inst x y orientation} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set moved 0
        if {[$box xMin] < [$core xMin]} { set x [expr {$x + 0.048}]; set moved 1 }
        if {[$box xMax] > [$core xMax]} { set x [expr {$x - 0.048}]; set moved 1 }
        if {[$box yMin] < [$core yMin]} { set y [expr {$y + 0.048}]; set moved 1 }
        if {[$box yMax] > [$core yMax]} { set y [expr {$y - 0.048}]; set moved 1 }
        if {!$moved} break
    }
    $inst setPlacementStatus LOCKED
}

proc block_area {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set halo 2.0

# The pin channel of a pair carries both banks' pins on M4 and climbs to M5 and M7 over the banks, so it
# holds no cells. Its 6 um leave 2 um between the halos, which the 14 um row rule removes, and the hold
# buffers for the bank inputs sit at its mouth in the band.
set channel 6.0

# The backs of neighbouring pairs stand two halos apart, so no row is left between them.
set back_gap [expr {2 * $halo}]

# amplitude banks
set banks [macros_of fakeram_256x64 8]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
foreach {row y} [list 0 [expr {$core_top - $bank_height}] 1 $core_bottom] {
    for {set pair 0} {$pair < 2} {incr pair} {
        set index [expr {4 * $row + 2 * $pair}]
        set x [expr {$core_left + $pair * ($pair_width + $back_gap)}]
        place_at [lindex $banks $index] $x $y MY
        place_at [lindex $banks [expr {$index + 1}]] [expr {$x + $bank_width + $channel}] $y R0
        block_area [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $channel}] [expr {$y + $bank_height}]
    }
}
block_area [expr {$core_left + $pair_width}] $core_bottom [expr {$core_left + $pair_width + $back_gap}] \
    [expr {$core_bottom + $bank_height}]
block_area [expr {$core_left + $pair_width}] [expr {$core_top - $bank_height}] \
    [expr {$core_left + $pair_width + $back_gap}] $core_top

# The descriptor memory stands at the band's west end, on the south bank row's halo so that no row is
# left between them. In the middle of the band it split the sequencer, whose nets crossed it in two 6 um
# slots. It keeps 4 um from the west edge, a gap too narrow for a row, where the nets of the west pins
# beside it turn north or south to pass it. Its pins face east, towards the sequencer.
set descriptor [lindex [macros_of fakeram_32x46 1] 0]
lassign [size_of $descriptor] descriptor_width descriptor_height
place_at $descriptor [expr {$core_left + 2 * $halo}] [expr {$core_bottom + $bank_height + 2 * $halo}] MY

# calibration register files, north first
set calibration [macros_of fakeregfile_64x64 2]
lassign [size_of [lindex $calibration 0]] file_width file_height
place_at [lindex $calibration 0] [expr {$core_right - $file_width}] [expr {$core_top - $file_height}] R0
place_at [lindex $calibration 1] [expr {$core_right - $file_width}] $core_bottom R0

check_macros
