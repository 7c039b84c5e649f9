# Kit, design and stage handling common to the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set top awg_channel
set macro_masters {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}

# A speed grade's settings replace the defaults of the stages that read them.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

proc read_kit {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_libraries
}

# The corners of a session come from FLOW_CORNERS (ss, ff or both), SS alone by default. Setup is judged
# at SS, hold at SS and FF.
proc read_libraries {} {
    global platform macro_masters
    set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
    set lib_dir $platform/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set kit_corner [string toupper $corner]
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
        }

        # The macros have a typical view alone, which serves both corners under the SDC's derate.
        foreach master $macro_masters {
            read_liberty {*}$scene $lib_dir/$master.lib
        }
    }
}

# Wire values of the kit; the clock nets are taken as M5, which the trees use. The kit leaves M8 and M9
# without resistance, which stops the power grid check, so they get the extraction rules' values.
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# Signals stay on M2 to M7, below the mesh.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc read_stage {db} {
    read_libraries
    read_db $db
    read_sdc $::env(FLOW_SDC)
    set_wire_values
    set_layers
    set_layout_dont_use
}

# Repair with both corners loaded: setup at SS, hold at SS and FF, then hold in shift mode, whose
# trees start at the muxes together. Setup repair takes RVT and LVT cells first and SLVT cells only
# where paths still fail, and hold repair never takes them. The hold margin covers the step from
# estimated to extracted wires. Shift mode replaces the functional constraints for the rest of the
# session.
proc repair_both_modes {} {
    set hold_margin [expr {[info exists ::hold_repair_margin] ? $::hold_repair_margin : 15}]
    set_dont_use {*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin 10
    if {[worst_slack -max] < 10} {
        unset_dont_use {*_ASAP7_75t_SL}
        set_layout_dont_use
        repair_timing -setup -setup_margin 10
        set_dont_use {*_ASAP7_75t_SL}
    }
    repair_timing -hold -hold_margin $hold_margin
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use {*_ASAP7_75t_SL}
    set_layout_dont_use
}

# Supply pins of the cells that a step added join the grid.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc write_stage {name} {
    set directory $::env(FLOW_STAGE_DIR)
    write_db $directory/$name.odb
    write_def $directory/$name.def
}

# Repair and the tree take the cells that synthesis may take; flops and scan flops are never added.
proc set_layout_dont_use {} {
    set_dont_use {DFF* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Every macro lies inside the core, in R0 or MY, on the manufacturing grid, and overlaps no other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name is placed [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
}

# A driver that the SPEF leaves out passes only where its net has no load (unused adder carries and
# read data bits), since a loaded net would be timed without its wire.
proc check_annotation {spef} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unloaded 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net]])} {
            error "$spef has no parasitics for the loaded net of $name"
        }
        incr unloaded
    }
    return $unloaded
}
