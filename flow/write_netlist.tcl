# Verilog netlist of a stage database, and a copy without the scan outputs

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set stage_dir $::env(FLOW_STAGE_DIR)

# Cells without a signal pin (taps, end caps, fillers) carry no logic and stay out of the netlist.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical_only [$master getName]] >= 0} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical_only [$master getName]
    }
}

write_verilog -remove_cells $physical_only $stage_dir/$top.v

# The functional copy drops the scan_out ports, which the RTL ties low. Their nets stay, since the last
# flop of each chain also drives its own logic.
set scan_outputs [lmap port [get_ports scan_out*] { get_full_name $port }]
foreach name $scan_outputs {
    set port [$block findBTerm $name]
    $port disconnect
    odb::dbBTerm_destroy $port
}
write_verilog -remove_cells $physical_only $stage_dir/${top}_functional.v

set record [open $stage_dir/netlist.txt w]
puts $record "physical_only $physical_only"
puts $record "removed_ports [llength $scan_outputs]"
close $record
