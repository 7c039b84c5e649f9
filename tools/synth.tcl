# gatesyn script for awg_channel; the make include sets the environment

set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# SS libraries, LVT first so that flops and clock buffers default to it
foreach vt {LVT RVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $kit_lib/asap7sc7p5t_[format $group $vt].lib.gz
    }
}

# macros last, since their Liberty is in ns
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $kit_lib/$macro.lib
}

# Flops without a scan twin (DFFHQx4, DFFLQx4) are barred, so that every mapped flop can be swapped for
# SDFH or SDFL in the layout. Scan flops come only from that swap, and latches only from the RTL. The
# smallest cells stay barred, as in the kit's own flow, for pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Flat names take the SDC's divider, as in u_clock_divider/u_mux_q/u_cell.
set_flatten_separator /

# The units keep their borders, built in place with the timing of the whole, so that every cell can be
# counted against its unit.
set units {control_registers apb_bridge trigger_slot sequencer halfband_q2h halfband_h2d nco complex_mixer
    iq_corrector sideband_correlator calibration_loop clock_divider}
set_keep_hierarchy -in_place [lmap unit $units { string cat $unit * }]

# Registers stay one for one with the RTL, in their stored polarity, for the sign-off RTL check and for
# equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates on register enables, where the build asks for them: the gate cell, the fewest register
# bits that share one enable, and the units whose registers may be gated (all if none is named). The
# gates' test enables are tied low here and go to scan_en in the layout.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && [llength $::env(SYNTH_CLOCK_GATING)] >= 2} {
    set gated_units [lassign $::env(SYNTH_CLOCK_GATING) gate_cell least_bits]
    set_clock_gating -cells $gate_cell -min_bits $least_bits {*}$gated_units
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist -flat -paths $out/awg_channel.v
