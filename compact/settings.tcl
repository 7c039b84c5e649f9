# Layout settings of the compact derivative, read by the flow's stages in place of their defaults

set compact_dir [file dirname [file normalize [info script]]]

# floorplan
# The die is 80% of release 1.0's, 1.3:1 with the long side east-west: a core of 2,800 sites by 429 rows
# inside the 1.08 um margin gives 153.36 x 117.99 um, 18,095 um2.
set outline_die_um {153.36 117.99}
set macro_placement_script $compact_dir/macros.tcl

# placement
# Global placement spreads the cells to the density that they will have beside the macros after the
# tree and repair, so that legalization finds room where the placer put them.
set global_place_density 0.70
set spare_cell_script $compact_dir/spare_cells.tcl

# scan
set scan_muxed_flops {u_apb_bridge/bridge_request u_apb_bridge/cal_req}

# clock tree and repair, as in the low-power layout
set hold_repair_margin 20
set clk_dac_ceiling_ps 345

# repair stage on the routed database: the extracted wires reach the timer through a SPEF, so the scan
# trees are repaired with the ordinary margin (runs/scan-tree-slew.rst)
set scan_tree_repair cause

# hold stage on the routed database (flow/eco_hold.tcl): the routed wires of the compact die took up to
# 12 ps from the placement stages' 20 ps hold margin (scan_in[1] of trial 4, 7.8 ps at FF in shift mode
# against the 10 ps goal), so hold is repaired again on the extracted wires with 15 ps
set route_hold_margin 15
