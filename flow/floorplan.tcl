# Floorplan: scan swap, outline, macros, pins, taps and power grid

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
set_wire_values

source $flow_dir/scan_swap.tcl

# outline from the swapped netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand every 50 um in each row, staggered by row, with an end cap at each end of a row. Their
# area depends on the outline, so it is found by two passes.
set utilization 0.56
set aspect 1.3
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * 0.27}]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set tap_total [expr {$core_height / $row_height * ($core_width / 50.0 + 3) * $tap_area}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin 1.08

# A grade that keeps a released outline takes its die and lets the utilization follow, and so does a
# layout with an outline of its own (outline_die_um).
if {[info exists released_die_um] || [info exists outline_die_um]} {
    lassign [expr {[info exists outline_die_um] ? $outline_die_um : $released_die_um}] die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
}
set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die_box [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_layers

set outline [open $::env(FLOW_STAGE_DIR)/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "tap_estimate_um2 %.1f" $tap_total]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f %.3f" [lindex $die_box 2] [lindex $die_box 3]]
close $outline

source [expr {[info exists macro_placement_script] ? $macro_placement_script : "$flow_dir/macros.tcl"}]

# Taps; rows stop 2 um short of every macro, and a row piece under 14 um would get no tap, so it goes.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 -row_min_width 14

source $flow_dir/clock_spine.tcl
source $flow_dir/pins.tcl
source $flow_dir/power_grid.tcl

# final utilization, with taps
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization_file [open $::env(FLOW_STAGE_DIR)/outline.txt a]
puts $utilization_file [format "utilization_pct %.2f" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
close $utilization_file

write_stage floorplan
