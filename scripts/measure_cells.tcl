# SLVT share of the cell instances and utilization of the core, from a database

set database $::env(CHECK_DATABASE)
set slvt_limit $::env(CHECK_SLVT_LIMIT)

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Macros and the physical cells (taps, fill, decap) have no threshold voltage to choose, so the share
# counts the logic cells alone.
set placed_area 0.0
set filler_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set by_flavour {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set filler_area [expr {$filler_area + $area}]
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
        error "cell [$master getName] of [$inst getName] has no threshold voltage in its name"
    }
    incr logic_cells
    dict incr by_flavour $flavour
    if {$flavour eq "SL"} {
        incr slvt_cells
    }
}
if {!$logic_cells} {
    error "no cells in $database"
}

# The rows are the area beside the macros where cells can stand: the core less the macros, their halos
# and the pin channels.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area [expr {$placed_area - $filler_area - $macro_area}]

set slvt_percent [expr {100.0 * $slvt_cells / $logic_cells}]
set utilization [expr {100.0 * $placed_area / $core_area}]
set mix [join [lmap {flavour count} $by_flavour { format "%s %d" $flavour $count }] ", "]
set lines [list \
    [format "%s slvt_share      %.1f %% of %d cells (%s), limit %s %%" [expr {$slvt_percent <= $slvt_limit ? "PASS" : "FAIL"}] \
        $slvt_percent $logic_cells $mix $slvt_limit] \
    [format "INFO utilization     %.2f %% of %.1f um2, cells, taps and macros" $utilization $core_area] \
    [format "INFO without_filler  %.2f %% of the core, cells and taps %.1f um2 with macros %.1f um2" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area] \
    [format "INFO row_density     %.2f %% of the rows' %.1f um2 beside the macros, cells and taps" \
        [expr {100.0 * $cell_area / $row_area}] $row_area]]

set result [open $::env(CHECK_RESULT) w]
puts $result "# [file tail $database]"
puts $result [join $lines \n]
close $result
if {$slvt_percent > $slvt_limit} {
    exit 1
}
