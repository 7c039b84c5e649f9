# Scan chains stitched by location. The die is cut into one band of rows per chain, with flop counts
# equal to one flop. A chain runs east along the upper half of its band and back west along the lower
# half, so both ends come out at the west edge, where the scan pins are. Falling-edge flops go last in
# their chain.

set block [ord::get_db_block]

set scan_inputs [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]]
set scan_outputs [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]]
set chain_count [llength $scan_inputs]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y $edge]
    }
}

# A flop behind a scan mux takes the chain at the mux's B2 and sits in the chain like a scan flop.
set chain_pins {}
if {[info exists scan_muxed_flops]} {
    foreach register $scan_muxed_flops {
        set found [lmap inst [$block getInsts] {
            expr {[regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] eq $register ? $inst : [continue]}
        }]
        if {[llength $found] != 1} {
            error "scan stitch: [llength $found] instances of register $register"
        }
        set flop [lindex $found 0]
        set mux NULL
        foreach iterm [[[$flop findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set mux [$iterm getInst]
            }
        }
        if {$mux eq "NULL" || ![regexp {^AO22x} [[$mux getMaster] getName]]} {
            error "scan stitch: no scan mux in front of $register"
        }
        if {![regexp {^DFF[A-Z]*?([HL])QN} [[$flop getMaster] getName] -> edge]} {
            error "scan stitch: no clock edge in the cell name of $register"
        }
        dict set chain_pins [$flop getName] [$mux findITerm B2]
        lassign [$flop getLocation] x y
        lappend flops [list $flop $x $y $edge]
    }
}
set flops [lsort -integer -decreasing -index 2 $flops]

set record [open $::env(FLOW_STAGE_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set band [lrange $flops $first [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [concat $outward $inward]
    set order [concat [lsearch -all -inline -index 3 $order H] [lsearch -all -inline -index 3 $order L]]

    set previous_net [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        if {[dict exists $chain_pins [$inst getName]]} {
            [dict get $chain_pins [$inst getName]] connect $previous_net
        } else {
            [$inst findITerm SI] connect $previous_net
        }
        set previous_net [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the port leaves its tie cell for the last flop of the chain.
    set port [$block findBTerm [lindex $scan_outputs $chain]]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous_net
    foreach iterm [$tie_net getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }

    puts $record [format "chain %d %s %s length %d first %s last %s" $chain [lindex $scan_inputs $chain] \
        [lindex $scan_outputs $chain] [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    foreach entry $order {
        puts $record "  [[lindex $entry 0] getName]"
    }
}
close $record
puts "scan stitch: [llength $flops] flops in $chain_count chains"
