# Delay from the rst_n pin to the trig_ready pin at one corner, through the clear of the clk_dac reset
# synchronizer's release chain, for the integration notes

source [file join [file dirname [info script]] corner.tcl]

set corner $::env(CHECK_CORNER)
read_corner $corner $::env(CHECK_DATABASE) $::env(CHECK_SDC) $::env(CHECK_SPEF)

# The timer leaves a flop's clear-to-output arc out unless asked, and this path runs through one. Times
# are in the constraints' unit, ps.
set sta_preset_clear_arcs_enabled 1

set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports trig_ready] -unconstrained -path_delay max]
if {[llength $ends] != 1} {
    error "no path from rst_n to trig_ready at $corner"
}
set result [open $::env(CHECK_RESULT) w]
puts $result [format "rst_n to trig_ready %s %.1f ps" [string toupper $corner] [get_property [lindex $ends 0] arrival]]
close $result
report_checks -from [get_ports rst_n] -to [get_ports trig_ready] -unconstrained -path_delay max -format full
