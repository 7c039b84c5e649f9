# Checks on a placed database in one mode: every endpoint constrained, macros legal, supplies connected.
# A constraint that matches nothing is caught in the log by the make include.

source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_INPUT)

# An endpoint that this mode's constants keep idle is passed over: SI where SE holds at 0 (the first flop
# of each chain takes only scan_in, which shift mode times), D where SE holds at 1, any pin of a flop
# whose clock is held, and a pin that only registers with a held clock feed.
proc is_held {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc is_idle {name} {
    if {![regexp {^(.*)/(SI|D)$} $name -> flop pin]} {
        return 0
    }
    if {[is_held [get_pins $flop/CLK]]} {
        return 1
    }
    set enable [get_pins -quiet $flop/SE]
    if {[llength $enable]} {
        set value [sta::pin_sim_logic_value $enable]
        if {($pin eq "SI" && $value eq "0") || ($pin eq "D" && $value eq "1")} {
            return 1
        }
    }
    foreach start [get_fanin -to [get_pins $name] -startpoints_only] {
        set clock [get_pins -quiet [get_full_name [$start instance]]/CLK]
        if {![is_held $start] && !([llength $clock] && [is_held $clock])} {
            return 0
        }
    }
    return 1
}

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [is_idle $name]} continue
    lappend loose $name
}
if {[llength $loose]} {
    puts "unconstrained endpoints:\n  [join $loose "\n  "]"
    error "[llength $loose] unconstrained endpoints in [file tail $::env(FLOW_SDC)]"
}

check_macros

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pins are unconnected"
}
# Cells are not legal yet after global placement, so the grid is checked with the macros and taps alone;
# the loop above holds every cell's supply pins to a net.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "check: [file tail $::env(FLOW_SDC)] clean"
