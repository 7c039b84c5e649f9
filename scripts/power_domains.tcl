# Clock domain and kind of every instance, for the power tables: registers by the clock that reaches
# them, clock gates and tree cells by the registers below them. A register is gated when a clock gate
# lies between it and its root.

source $::env(CHECK_FLOW_DIR)/common.tcl

# a flow database, or the DEF that sign-off read
if {[file extension $::env(CHECK_DATABASE)] eq ".def"} {
    read_kit
    read_def $::env(CHECK_DATABASE)
} else {
    read_libraries
    read_db $::env(CHECK_DATABASE)
}
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

set register_clock {}
foreach clock {clk_dac clk_h clk_q pclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict set register_clock [[$iterm getInst] getName] [list $clock $iterm]
    }
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walks from a register's clock pin up through buffers, inverters and clock gates, tagging each cell
# with the clock, and tells whether a gate was passed.
set tree_clock {}
set below_gate {}
proc walk_up {iterm clock} {
    global tree_clock below_gate
    set gated 0
    set pending {}
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match ICG* $master]} {
            # cells between the register and its first gate run only while the gate is open
            if {!$gated} {
                foreach cell $pending {
                    dict set below_gate $cell 1
                }
            }
            set gated 1
            set input CLK
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set input A
        } elseif {[string match */u_mux_*/u_cell $name]} {
            # a clock mux: A1 takes the functional clock
            set input A1
        } else {
            break
        }
        if {[dict exists $tree_clock $name] && [dict get $tree_clock $name] ne $clock} {
            dict set tree_clock $name mixed
        } else {
            dict set tree_clock $name $clock
        }
        if {!$gated} {
            lappend pending $name
        }
        set driver [driver_of [[$inst findITerm $input] getNet]]
    }
    return $gated
}

# SRAM clock pins, each behind a clock gate of its own
set macro_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
        if {[llength $clocks] != 1} continue
        walk_up $iterm [lindex $clocks 0]
        dict set macro_clock [$inst getName] [lindex $clocks 0]
    }
}

set out [open $::env(CHECK_OUTPUT) w]
puts $out "instance\tkind\tclock\tgated"
dict for {name entry} $register_clock {
    lassign $entry clock iterm
    puts $out "$name\tregister\t$clock\t[walk_up $iterm $clock]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $register_clock $name]} continue
    if {[[$inst getMaster] isBlock]} {
        puts $out "$name\tmacro\t[expr {[dict exists $macro_clock $name] ? [dict get $macro_clock $name] : "-"}]\t-"
    } elseif {[dict exists $tree_clock $name]} {
        set kind [expr {[string match ICG* $master] ? "gate" : "tree"}]
        set below [expr {$kind eq "gate" ? "-" : [dict exists $below_gate $name]}]
        puts $out "$name\t$kind\t[dict get $tree_clock $name]\t$below"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    } else {
        puts $out "$name\tlogic\t-\t-"
    }
}
close $out
