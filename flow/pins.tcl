# Pins on M4, east and west only, grouped by interface. The west pins stand in the band between the bank
# rows, where M4 is free; the east pins stand between the two calibration register files.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Splits the span from low to high over the groups in proportion to their pin counts, from the top
# down, and constrains each group to its share of the edge.
proc spread_groups {edge low high groups} {
    set total 0
    foreach group $groups {
        incr total [llength [port_names $group]]
    }
    set top $high
    foreach group $groups {
        set names [port_names $group]
        set bottom [expr {$top - ($high - $low) * [llength $names] / double($total)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $bottom $top] -group -order
        set top $bottom
    }
}

# A grade that keeps a released pin plan takes every signal pin from the released floorplan, at its
# place and size, since the pin placer's choice inside a region follows the netlist.
if {[info exists ::env(FLOW_RELEASED_PINS)]} {
    set def [open $::env(FLOW_RELEASED_PINS)]
    set text [read $def]
    close $def
    regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_section
    set copied 0
    foreach entry [lrange [split [string map {"\n    - " \x01} $pin_section] \x01] 1 end] {
        if {[string match "* USE POWER*" $entry] || [string match "* USE GROUND*" $entry]} continue
        if {![regexp {^(\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            error "released pins: cannot read the entry of [lindex $entry 0]"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
        incr copied
    }
    if {$copied != [llength [get_ports *]]} {
        error "released pins: copied $copied pins for [llength [get_ports *]] ports"
    }
    puts "released pins: $copied pins from $::env(FLOW_RELEASED_PINS)"
    return
}

# west, between the bank rows
set band_low [expr {$core_bottom + $bank_height + $halo + 1.0}]
set band_high [expr {$core_top - $bank_height - $halo - 1.0}]
spread_groups left $band_low $band_high {
    {sync trig_valid trig_index[*] trig_ready}
    {pclk presetn psel penable pwrite pstrb[*] paddr[*]}
    {pwdata[*]}
    {prdata[*] pready pslverr}
    {rst_n}
    {scan_clk test_mode scan_en scan_in[*] scan_out[*]}
}

# east, clk_dac at the middle with the I outputs above it and the Q outputs and monitor below
set middle [expr {$die_top / 2}]
set east_low [expr {$core_bottom + $file_height + $halo + 1.0}]
set east_high [expr {$core_top - $file_height - $halo - 1.0}]
place_pin -pin_name clk_dac -layer M4 -location [list $die_right $middle] -force_to_die_boundary
spread_groups right [expr {$middle + 1.0}] $east_high {{dac_i[*]}}
spread_groups right $east_low [expr {$middle - 1.0}] {{dac_q[*]} {mon_data[*]}}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
