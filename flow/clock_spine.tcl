# Clock spine: the clock mux cells and the divider flops become SLVT and stand fixed as one cluster at
# the centre of the core, where the halfband stages and the clock roots meet. Their fixed delay ahead of
# the trees sets most of the insertion delay of clk_h and clk_q.

set block [ord::get_db_block]
set db [ord::get_db]
set divider_clock_net [[$block findBTerm clk_dac] getNet]

set spine {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set is_mux [regexp {(^|/)u_mux_[a-z]+/u_cell$} [string map {\\ {}} [$inst getName]]]
    set is_divider [expr {[regexp {^DFF} $master_name] && [[$inst findITerm CLK] getNet] eq $divider_clock_net}]
    if {$is_mux || $is_divider} {
        lappend spine $inst
    }
}

# The inverter between a divider flop and its mux (the flop has only QN) is a clock cell too, sized
# up so that it adds as little as it can to clk_h and clk_q.
set inverter_master [$db findMaster INVx3_ASAP7_75t_SL]
foreach inst $spine {
    if {![regexp {^AO22} [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm A1] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^INV} [[$driver getMaster] getName]]} {
            $driver swapMaster $inverter_master
            lappend spine $driver
        }
    }
}
if {[llength $spine] < 6} {
    error "clock spine: found only [llength $spine] cells"
}

foreach inst $spine {
    set fast [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    $inst swapMaster [$db findMaster $fast]
}

# Cells go side by side into free sites of the row nearest the centre, then the rows next to it.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $centre_y)}] $row
}]]

proc is_free {row x width} {
    set y [[$row getBBox] yMin]
    set top [[$row getBBox] yMax]
    if {$x < [[$row getBBox] xMin] || $x + $width > [[$row getBBox] xMax]} { return 0 }
    foreach other [[ord::get_db_block] getInsts] {
        if {[$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < $top && $y < [$box yMax]} { return 0 }
    }
    return 1
}

set remaining $spine
foreach entry $rows {
    set row [lindex $entry 1]
    set site_width [[$row getSite] getWidth]
    set x [expr {$centre_x - ($centre_x - [[$row getBBox] xMin]) % $site_width}]
    set tries 0
    while {[llength $remaining] && $tries < 40} {
        set inst [lindex $remaining 0]
        set width [[$inst getMaster] getWidth]
        if {[is_free $row $x $width]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set remaining [lrange $remaining 1 end]
            set x [expr {$x + $width}]
        } else {
            set x [expr {$x + $site_width}]
            incr tries
        }
    }
    if {![llength $remaining]} break
}
puts "clock spine: [llength $spine] cells at the centre"
