# Scan flop swap: every DFFHQN and DFFLQN becomes its SDFH or SDFL twin, with SE on scan_en and SI left
# open until the chains are stitched by location.

set block [ord::get_db_block]
set db [ord::get_db]

# Divider flops are clocked straight from the clk_dac port and generate clk_h and clk_q, so they stay
# plain flops and out of the chains.
set divider_clock_net [[$block findBTerm clk_dac] getNet]

# A synchronizer's first stage samples a register of the unrelated clock (pclk against the converter
# clocks) and does not hold its own value, which tells it from a register of qualified data. Its own
# domain may still reach it, as a synchronous reset does. It stays out of the chains, so that no chain
# ends on it and shift never passes through it.
set domains {}
foreach {domain clocks} {pclk pclk converter {clk_dac clk_h clk_q}} {
    foreach pin [all_registers -clock $clocks -clock_pins] {
        dict set domains [get_full_name [$pin instance]] $domain
    }
}

proc domain_of {pin} {
    global domains
    set name [get_full_name [$pin instance]]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    return none
}

set first_stages {}
foreach {from to} {pclk converter converter pclk} {
    set sources [all_registers -clock [expr {$from eq "pclk" ? "pclk" : {clk_dac clk_h clk_q}}] -output_pins]
    foreach endpoint [get_fanout -from $sources -endpoints_only] {
        if {[get_name [$endpoint port]] ne "D" || [domain_of $endpoint] ne $to} continue
        set own [get_full_name [$endpoint instance]]
        set holds 0
        foreach start [get_fanin -to $endpoint -startpoints_only] {
            if {![$start is_top_level_port] && [get_full_name [$start instance]] eq $own} {
                set holds 1
            }
        }
        if {!$holds} {
            dict set first_stages [[sta::sta_to_db_inst [$endpoint instance]] getName] 1
        }
    }
}

proc is_synchronizer_first_stage {inst} {
    global first_stages
    dict exists $first_stages [$inst getName]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master_name -> edge size flavour]} continue
    set name [$inst getName]
    if {[[$inst findITerm CLK] getNet] eq $divider_clock_net} {
        lappend kept "$name divider"
        continue
    }
    if {[is_synchronizer_first_stage $inst]} {
        lappend kept "$name synchronizer"
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
}

# Scan muxes. A flop with an asynchronous clear has no scan twin in the kit, so where the settings name
# it in scan_muxed_flops it keeps its cell and gets an AO22 in front of D. The A pair takes D under the
# inverted scan_en and the B pair takes the chain under scan_en itself, with B2 left open until the
# chains are stitched. Each element then shifts like an SDFH, QN being the inverse of what it took.
set muxed {}
if {[info exists scan_muxed_flops]} {
    foreach register $scan_muxed_flops {
        set found [lmap inst [$block getInsts] {
            expr {[regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] eq $register ? $inst : [continue]}
        }]
        if {[llength $found] != 1} {
            error "scan mux: [llength $found] instances of register $register"
        }
        set flop [lindex $found 0]
        set master_name [[$flop getMaster] getName]
        if {![regexp {^DFF[A-Z]*QNx[0-9]+_ASAP7_75t_(.*)$} $master_name -> flavour] || [$flop findITerm D] eq "NULL"} {
            error "scan mux: $register is a $master_name, not a plain flop with a D pin"
        }

        set base [regsub {\$_.*$} [$flop getName] {}]
        set data_pin [$flop findITerm D]
        set data_net [$data_pin getNet]
        set select_net [odb::dbNet_create $block ${base}_scan_select_n]
        set mux_net [odb::dbNet_create $block ${base}_scan_d]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${base}_scan_select]
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavour] ${base}_scan_mux]

        [$inverter findITerm A] connect $scan_enable_net
        [$inverter findITerm Y] connect $select_net
        [$mux findITerm A1] connect $select_net
        [$mux findITerm A2] connect $data_net
        [$mux findITerm B1] connect $scan_enable_net
        [$mux findITerm Y] connect $mux_net
        $data_pin disconnect
        $data_pin connect $mux_net
        lappend muxed [$flop getName]
    }
}

# Clock gates that synthesis put on register enables come with their test enable tied low. It goes to
# scan_en, as on the gates of the RTL, so that shift clocks every flop behind them, and a tie cell left
# without a load goes with its net.
set opened {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable_net} continue
    if {$net ne "NULL"} {
        dict set tie_nets [$net getName] $net
    }
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    lappend opened [$inst getName]
}
dict for {name net} $tie_nets {
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    odb::dbNet_destroy $net
}

set record [open $::env(FLOW_STAGE_DIR)/scan_swap.txt w]
puts $record "swapped $swapped"
foreach line $kept {
    puts $record "kept $line"
}
foreach name $muxed {
    puts $record "muxed $name"
}
foreach name $opened {
    puts $record "gate $name"
}
close $record
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"
if {[llength $muxed]} {
    puts "scan swap: [llength $muxed] flops behind a scan mux"
}
if {[llength $opened]} {
    puts "scan swap: [llength $opened] clock gates take scan_en as test enable"
}
