# Global routing of a placed DEF in OpenROAD: congestion heat map and track usage in the bank band and
# the east region

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set output_dir $::env(CONGESTION_OUT)

# kit, macros and design; the constraints name the clock nets, which get M4 to M7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_libraries
read_def $::env(CONGESTION_DEF)
read_sdc $::env(CONGESTION_SDC)

# The router's layer adjustments are taken from the route stage itself, so that the map follows it.
set_layers
set route_script [open $flow_dir/route.tcl]
set adjustments [lsearch -all -inline -regexp [split [read $route_script] \n] {^\s*set_global_routing_layer_adjustment\s}]
close $route_script
if {![llength $adjustments]} {
    error "no layer adjustment found in $flow_dir/route.tcl"
}
foreach line $adjustments {
    eval [string trim $line]
}

global_route -congestion_iterations 100 -congestion_report_file $output_dir/overflow.rpt -verbose

# regions from the macro placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_boxes {}
set north_banks {}
set south_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_boxes $corners
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {([$box yMin] + [$box yMax]) / 2 > $core_middle} {
        lappend north_banks $corners
    } else {
        lappend south_banks $corners
    }
}
if {![llength $north_banks] || ![llength $south_banks]} {
    error "amplitude banks found in [llength $north_banks] north and [llength $south_banks] south places, two rows wanted"
}
set banks [concat $north_banks $south_banks]
set bank_west [tcl::mathfunc::min {*}[lmap box $banks { lindex $box 0 }]]
set bank_east [tcl::mathfunc::max {*}[lmap box $banks { lindex $box 2 }]]
set band_south [tcl::mathfunc::max {*}[lmap box $south_banks { lindex $box 3 }]]
set band_north [tcl::mathfunc::min {*}[lmap box $north_banks { lindex $box 1 }]]
if {$band_north <= $band_south} {
    error "the bank rows overlap in y"
}

# The band lies between the two bank rows and spans them. The east region holds everything east of the
# bank rows, from their east edge to the core edge.
set regions [list \
    band [list $bank_west $band_south $bank_east $band_north] \
    east [list $bank_east [$core yMin] [$core xMax] [$core yMax]] \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

# Track usage of every gcell outside the macros, by direction. The router counts its reserve and the
# blockages as used tracks, so a gcell over 100% overflows.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "global routing left no gcell grid"
}
set grid_x [concat [$grid getGridX] [[$block getDieArea] xMax]]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] in {M2 M3 M4 M5 M6 M7}} {
        lappend layers $layer
    }
}
if {[llength $layers] != 6} {
    error "found [llength $layers] of the six signal layers"
}

proc inside {x y box} {
    lassign $box x_min y_min x_max y_max
    expr {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max}
}

set table [open $output_dir/regions.txt.part w]
puts $table [join [list def $::env(CONGESTION_DEF) adjustments [join [lmap line $adjustments { string trim $line }] "; "]] \t]
foreach {name box} $regions {
    lassign $box x_min y_min x_max y_max
    puts $table [format "region %-4s x %.2f to %.2f um, y %.2f to %.2f um" $name [expr {double($x_min) / $dbu}] \
        [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
}
puts $table [join {usage region direction gcells used_pct worst_pct worst_x_um worst_y_um over_90 over_100} \t]
foreach {name box} $regions {
    array unset total
    foreach direction {HORIZONTAL VERTICAL} {
        array set total [list $direction,gcells 0 $direction,used 0.0 $direction,tracks 0.0 $direction,worst -1.0 \
            $direction,worst_at {} $direction,over_90 0 $direction,over_100 0]
    }
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        if {$x < [lindex $box 0] || $x >= [lindex $box 2]} continue
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
            if {![inside $x $y $box]} continue
            set covered 0
            foreach macro $macro_boxes {
                if {[inside $x $y $macro]} {
                    set covered 1
                    break
                }
            }
            if {$covered} continue
            array set gcell {HORIZONTAL,used 0.0 HORIZONTAL,tracks 0.0 VERTICAL,used 0.0 VERTICAL,tracks 0.0}
            foreach layer $layers {
                set direction [$layer getDirection]
                set gcell($direction,used) [expr {$gcell($direction,used) + [$grid getUsage $layer $i $j]}]
                set gcell($direction,tracks) [expr {$gcell($direction,tracks) + [$grid getCapacity $layer $i $j]}]
            }
            foreach direction {HORIZONTAL VERTICAL} {
                if {$gcell($direction,tracks) <= 0} continue
                set share [expr {$gcell($direction,used) / $gcell($direction,tracks)}]
                incr total($direction,gcells)
                set total($direction,used) [expr {$total($direction,used) + $gcell($direction,used)}]
                set total($direction,tracks) [expr {$total($direction,tracks) + $gcell($direction,tracks)}]
                if {$share > $total($direction,worst)} {
                    set total($direction,worst) $share
                    set total($direction,worst_at) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
                if {$share >= 0.9} {
                    incr total($direction,over_90)
                }
                if {$share > 1.0} {
                    incr total($direction,over_100)
                }
            }
        }
    }
    foreach direction {HORIZONTAL VERTICAL} {
        if {!$total($direction,gcells)} {
            error "region $name has no gcells with [string tolower $direction] tracks"
        }
        puts $table [join [list usage $name [string tolower $direction] $total($direction,gcells) \
            [format %.1f [expr {100.0 * $total($direction,used) / $total($direction,tracks)}]] \
            [format %.1f [expr {100.0 * $total($direction,worst)}]] \
            {*}[lmap value $total($direction,worst_at) { format %.1f $value }] \
            $total($direction,over_90) $total($direction,over_100)] \t]
    }
}
puts $table end
close $table

# Heat map over the macros, with the standard cells hidden so that the map reads clearly. The GUI
# draws it in a session of its own, which save_image needs for the heat map layer.
proc draw_congestion {} {
    global output_dir regions dbu
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    foreach {name box} $regions {
        if {$name eq "core"} continue
        lassign $box x_min y_min x_max y_max
        gui::add_label [expr {double($x_min + $x_max) / 2 / $dbu}] [expr {double($y_min + $y_max) / 2 / $dbu}] $name
    }

    # The legend keeps its size in pixels at the top right, so the picture gets a margin on the east
    # that holds it clear of the layout. At 0.45 um a pixel, under a gcell, the picture stays small.
    set resolution 0.45
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    save_image -resolution $resolution -area [list 0 0 [expr {$width + 150 * $resolution}] $height] \
        $output_dir/congestion.png
}
gui::show draw_congestion false
if {![file exists $output_dir/congestion.png]} {
    error "no picture was written"
}

file rename -force $output_dir/regions.txt.part $output_dir/regions.txt
