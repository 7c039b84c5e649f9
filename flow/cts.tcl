# Clock trees, balanced across clk_dac, clk_h and clk_q, then setup and hold repair at SS and FF

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_figures.tcl

read_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# The divider flops hang on the buffered clk_dac port net beside the clk_dac mux. They leave that net
# while the trees are built, so that they are not balanced against the clk_dac leaves, and return to it
# after: clocked as early as the port buffer allows, they start clk_h and clk_q early.
set divider_names [divider_flops]
set divider_pins [lmap name $divider_names { sta::sta_to_db_pin [get_pins $name/CLK] }]
set divider_net [[lindex $divider_pins 0] getNet]
foreach iterm $divider_pins {
    $iterm disconnect
}

# SRAM clock gates
# Each SRAM clock pin is driven by a clock gate of its own. The gate moves as near the pin as the rows
# allow and takes the largest size, since the clock pins of the north banks lie 44 um up their hard-blocked
# channels.
set macro_pins {}
foreach pin [dict keys [macro_arrivals]] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    lappend macro_pins [list $iterm $net]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
        lassign [$iterm getAvgXY] found x y
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    }
}
detailed_placement

# The tree builder would put the SRAM clock pins on a tree of their own, balanced apart from the flops.
# They leave their gates while the trees are built, so that each gate is balanced as a register leaf,
# and return after.
foreach entry $macro_pins {
    [lindex $entry 0] disconnect
}

# Trees of SLVT buffers, each as early as it can be; the balance between the trees is set below.
# A layout's settings may give other buffers (clock_tree_buffers) and cluster size (clock_cluster_size).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
if {[info exists clock_tree_buffers]} {
    set tree_buffers $clock_tree_buffers
}
set cluster_size [expr {[info exists clock_cluster_size] ? $clock_cluster_size : 24}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $tree_buffers -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter 40 -no_tree_balance

foreach iterm $divider_pins {
    $iterm connect $divider_net
}
foreach entry $macro_pins {
    lassign $entry iterm net
    $iterm connect $net
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Balance between the trees
# In shift mode scan_clk enters all four muxes at the centre together, so each tree is first given the
# span from its mux to its registers that the clk_q tree has, by a chain of buffers behind its mux. In
# functional mode clk_h and clk_q then start alike one divider flop after clk_dac, and a second chain,
# ahead of the clk_dac mux on its functional input alone, brings clk_dac to the mean arrival of clk_q.
# pclk is unrelated to the converter clocks in functional mode, so its later tree costs nothing there.
proc tree_mean {clock mux} {
    global divider_names
    mean_of [register_arrivals $clock $divider_names]
}

proc tree_span {clock mux} {
    expr {[tree_mean $clock $mux] - [get_property [get_pins $mux/Y] arrival_max_rise]}
}

# Adds buffers beside the mux until the figure is within half a buffer of its target; a BUFx4 adds
# about 15 ps at SS.
proc delay_chain {clock mux side figure target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst [get_cells $mux]] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set step 15.0
    set count 0
    while 1 {
        set value [$figure $clock $mux]
        if {$value + $step / 2 >= $target} break
        set name ${clock}_${side}_delay_$count
        if {$side eq "input"} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $mux/A1] -location $location \
                -buffer_name $name -net_name $name
        } else {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects [get_pins $mux/Y]] \
                -location $location -buffer_name $name -net_name $name
        }
        estimate_parasitics -placement
        set step [expr {[$figure $clock $mux] - $value}]
        incr count
    }
    puts [format "delay chain %s %s: %d buffers, %s %.1f ps against %.1f ps" $clock $side $count $figure $value $target]
}

set muxes {clk_dac u_clock_divider/u_mux_dac/u_cell clk_h u_clock_divider/u_mux_h/u_cell
    clk_q u_clock_divider/u_mux_q/u_cell pclk u_mux_p/u_cell}
set span [tree_span clk_q [dict get $muxes clk_q]]
foreach clock {clk_dac clk_h pclk} {
    delay_chain $clock [dict get $muxes $clock] output tree_span $span
}

# The clk_dac chain stops short of the clk_q mean where that would take the latest clk_dac register
# within 30 ps of the 350 ps limit, which the routed wires can still move. A layout's settings may set
# another ceiling for that register (clk_dac_ceiling_ps).
set dac_arrivals [register_arrivals clk_dac $divider_names]
set dac_latest_ceiling [expr {[info exists clk_dac_ceiling_ps] ? $clk_dac_ceiling_ps : 320.0}]
set dac_ceiling [expr {$dac_latest_ceiling - ([tcl::mathfunc::max {*}[dict values $dac_arrivals]] - [mean_of $dac_arrivals])}]
set dac_target [expr {min([tree_mean clk_q [dict get $muxes clk_q]], $dac_ceiling)}]
delay_chain clk_dac [dict get $muxes clk_dac] input tree_mean $dac_target
detailed_placement

# Port budgets count from the mean arrival, which the chains moved.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_both_modes
detailed_placement
connect_supplies
check_placement

write_stage cts
