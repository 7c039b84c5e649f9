# Reads a database for timing at one corner: the kit's cells of that corner, the macros, the mode's
# constraints with the tree built, and parasitics from SPEF or from the placement

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc read_corner {corner database sdc spef} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set lib_dir $platform/lib/NLDM
    set kit_corner [string toupper $corner]
    if {$kit_corner ni {SS TT FF}} {
        error "unknown corner $corner"
    }
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
        }
    }

    # The macros have a typical view only; the constraints derate it by 10% at every corner.
    foreach master {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
        read_liberty $lib_dir/$master.lib
    }

    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc

    if {$spef ne ""} {
        read_spef $spef
        check_annotation $spef
    } else {
        # Wire values as the layout stages take them, with the clock nets on M5
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}
