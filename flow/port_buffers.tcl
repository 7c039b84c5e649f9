# Inputs that buffer_ports leaves out, the clocks and those under case analysis, get one buffer each just
# inside their pin. The clock ports take SLVT; the clk_dac buffer drives the long M5 run to the divider
# and the clk_dac mux at the centre.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

if {![info exists unbuffered_ports]} {
    set unbuffered_ports {clk_dac pclk scan_clk test_mode scan_en}
}
foreach port $unbuffered_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[lindex $loads 0] getName]]} continue
    set buffer [expr {$port in {clk_dac pclk scan_clk} ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Setup repair takes a port buffer out again where that gains slack, and sign-off wants a buffer at
# every port that switches, so a buffer that alone loads or drives a port is kept as it is.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
