# Trial clock tree: SLVT buffers on M5 wire values, then the constraints again with the tree's latencies

source [file join [file dirname [info script]] common.tcl]

read_stage $::env(FLOW_INPUT)

# The divider flops hang on the buffered clk_dac port net beside the clk_dac mux. They leave that net
# while the trees are built, so that they are not balanced against the clk_dac leaves, and return to it
# after: clocked as early as the port buffer allows, they start clk_h and clk_q early.
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm clk_dac] getNet] getITerms] 0] getInst]
set divider_net [[$port_buffer findITerm Y] getNet]
set divider_pins {}
foreach iterm [$divider_net getITerms] {
    if {[regexp {^DFF} [[[$iterm getInst] getMaster] getName]]} {
        lappend divider_pins $iterm
    }
}
foreach iterm $divider_pins {
    $iterm disconnect
}

set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $tree_buffers -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40

foreach iterm $divider_pins {
    $iterm connect $divider_net
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement

write_stage cts
source $flow_dir/report_stage.tcl
