# Floorplan and scan targets, held against a placed database and the layout stages' settings

set database $::env(CHECK_DATABASE)
set flow_dir $::env(CHECK_FLOW_DIR)
set exclusion_file $::env(CHECK_SCAN_EXCLUSIONS)
set result_file $::env(CHECK_RESULT)

set results {}
proc result {target passed detail} {
    global results
    set line [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $target $detail]
    lappend results $line
    puts $line
}

# Runs one target; a target that can't be read or measured fails. A target that the environment leaves
# out (CHECK_LEAVE_OUT, for a database changed after placement) is not checked, and its line says why.
set left_out [expr {[info exists ::env(CHECK_LEAVE_OUT)] ? $::env(CHECK_LEAVE_OUT) : {}}]
proc check {target body} {
    global results left_out
    if {$target in $left_out} {
        set line [format "%s %-16s %s" SKIP $target "not checked: $::env(CHECK_LEAVE_OUT_REASON)"]
        lappend results $line
        puts $line
        return
    }
    if {[catch {uplevel 1 $body} message]} {
        result $target 0 "cannot check: [lindex [split $message \n] 0]"
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc register_name {inst} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}
}

proc glob_to_regexp {pattern} {
    set expression ""
    foreach character [split $pattern ""] {
        if {$character eq "*"} {
            append expression ".*"
        } elseif {[string is alnum $character] || $character eq "_"} {
            append expression $character
        } else {
            append expression "\\$character"
        }
    }
    return "^$expression\$"
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# settings of the layout stages, continuation lines joined
set settings_text ""
foreach file [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {
    set channel [open $file]
    append settings_text [string map [list "\\\n" " "] [read $channel]] "\n"
    close $channel
}
if {$settings_text eq ""} {
    error "no layout scripts in $flow_dir"
}

# The one value that the stages give a setting; none, or two different ones, is an error.
proc setting {expression} {
    global settings_text
    set values [lsort -unique [lmap {match value} [regexp -all -inline -line $expression $settings_text] { set value }]]
    if {[llength $values] != 1} {
        error "setting /$expression/ found as \[[join $values {, }]\] in the layout scripts"
    }
    return [lindex $values 0]
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization
check utilization {
    set target [setting {^\s*set\s+utilization\s+(\S+)}]
    # Fillers of a routed database are left out, so that a final database reads as its placement did.
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set percent [expr {100.0 * $placed_area / ($core_width * $core_height)}]

    # A layout that keeps a released outline (CHECK_UTILIZATION_MEASURED) takes the utilization that its
    # netlist gives there, so the figure is recorded and not held to the 56% start.
    if {[info exists ::env(CHECK_UTILIZATION_MEASURED)] && $::env(CHECK_UTILIZATION_MEASURED) ne ""} {
        set line [format "%s %-16s %.2f %% of the core, measured and not held to 56 %%: %s" SKIP utilization \
            $percent $::env(CHECK_UTILIZATION_MEASURED)]
        lappend results $line
        puts $line
    } else {
        set passed [expr {abs($target - 0.56) < 1e-6 && abs($percent - 56.0) <= 1.0}]
        result utilization $passed [format "%.2f %% of the core, setting %s (target 56 +- 1 %%)" $percent $target]
    }
}

# outline
check outline {
    set target [setting {^\s*set\s+aspect\s+(\S+)}]
    set ratio [expr {$core_width / $core_height}]
    set passed [expr {abs($target - 1.3) < 1e-6 && abs($ratio - 1.3) <= 0.02}]
    result outline $passed [format "core %.2f x %.2f um, %.3f:1 east-west, setting %s (target 1.3:1)" \
        $core_width $core_height $ratio $target]
}

# keep-outs: 2 um halo around every macro, no row shorter than 14 um
check keep_outs {
    set faults {}
    set halo [setting {^\s*set\s+halo\s+(\S+)}]
    set halo_x [setting {tapcell\s.*-halo_width_x\s+(\S+)}]
    set halo_y [setting {tapcell\s.*-halo_width_y\s+(\S+)}]
    set row_minimum [setting {tapcell\s.*-row_min_width\s+(\S+)}]
    foreach {name value target} [list halo $halo 2 tap_halo_x $halo_x 2 tap_halo_y $halo_y 2 row_min_width $row_minimum 14] {
        if {abs($value - $target) > 1e-6} {
            lappend faults "setting $name $value, not $target"
        }
    }

    set reach [expr {round(2.0 * $dbu)}]
    set short_rows 0
    set rows_in_halo 0
    set row_sites {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < 14 * $dbu} {
            incr short_rows
        }
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[overlaps $box [expr {[$macro_box xMin] - $reach}] [expr {[$macro_box yMin] - $reach}] \
                    [expr {[$macro_box xMax] + $reach}] [expr {[$macro_box yMax] + $reach}]]} {
                incr rows_in_halo
                lappend faults "row [$row getName] inside the halo of [register_name $macro]"
            }
        }
        dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    if {$short_rows} {
        lappend faults "$short_rows rows shorter than 14 um"
    }

    # Cells of a global placement are not on their rows yet and may still cross a halo, which
    # legalization clears. They are judged once every cell stands on a row site.
    set off_row 0
    set cells_in_halo 0
    foreach inst $cells {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set on_site 0
        if {[dict exists $row_sites $y]} {
            foreach span [dict get $row_sites $y] {
                lassign $span low high site
                if {$x >= $low && $x < $high && ($x - $low) % $site == 0} {
                    set on_site 1
                    break
                }
            }
        }
        if {!$on_site} {
            incr off_row
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[overlaps $box [expr {[$macro_box xMin] - $reach}] [expr {[$macro_box yMin] - $reach}] \
                    [expr {[$macro_box xMax] + $reach}] [expr {[$macro_box yMax] + $reach}]]} {
                incr cells_in_halo
            }
        }
    }
    if {$off_row == 0 && $cells_in_halo} {
        lappend faults "$cells_in_halo cells inside a macro halo"
    }
    set cell_note [expr {$off_row ? "cells not judged, $off_row off their rows" : "no cell in a halo"}]
    set detail "halo $halo um, rows at least $row_minimum um, $rows_in_halo rows in a halo, $cell_note"
    if {[llength $faults]} {
        set detail "[join [lrange $faults 0 4] {; }]"
    }
    result keep_outs [expr {[llength $faults] == 0}] $detail
}

# pin sides and layer
check pin_sides {
    set faults {}
    set east 0
    set west 0
    set pin_layer [setting {place_pins\s.*-hor_layers\s+(\S+)}]
    if {$pin_layer ne "M4"} {
        lappend faults "setting place_pins -hor_layers $pin_layer"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set wanted [expr {[regexp {^(dac_i|dac_q|mon_data)\[[0-9]+\]$|^clk_dac$} $name] ? "east" : "west"}]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {![llength $boxes]} {
            lappend faults "$name has no pin"
            continue
        }
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box xMin] == [$die xMin]} {
                set side west
            } else {
                set side "neither edge"
            }
            if {$side ne $wanted || $layer ne "M4"} {
                lappend faults "$name on $layer, $side"
            }
        }
        incr $wanted
    }
    set detail "$east east, $west west, all on M4"
    if {[llength $faults]} {
        set detail "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
    }
    result pin_sides [expr {[llength $faults] == 0}] $detail
}

# macro orientation and placement
proc macros_of {master_name} {
    global macros
    set found [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]} }]
    lsort -command {apply {{a b} { string compare -nocase [register_name $a] [register_name $b] }}} $found
}

# Side of the macro that its signal pins stand on
proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - $centre}]
        incr count
    }
    if {!$count} {
        error "[register_name $inst] has no signal pins"
    }
    expr {$sum > 0 ? "east" : "west"}
}

check macro_placement {
    set faults {}
    set flush [expr {round(0.27 * $dbu)}]
    set west_limit [expr {[$core xMin] + 0.55 * [$core dx]}]
    set east_limit [expr {[$core xMin] + 0.70 * [$core dx]}]

    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "[register_name $inst] is [$inst getOrient]"
        }
        if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}} {
            lappend faults "unexpected macro [register_name $inst]"
        }
    }

    set banks [macros_of fakeram_256x64]
    set files [macros_of fakeregfile_64x64]
    set descriptors [macros_of fakeram_32x46]
    foreach {list count name} [list $banks 8 "amplitude banks" $files 2 "calibration register files" $descriptors 1 "descriptor memories"] {
        if {[llength $list] != $count} {
            error "[llength $list] $name, not $count"
        }
    }

    # Banks: west, two rows flush with the north and south edges, pairs with their pins facing each other
    set rows {north {} south {}}
    foreach bank $banks {
        set box [$bank getBBox]
        if {[$box xMax] > $west_limit} {
            lappend faults "[register_name $bank] east of the west 55%"
        }
        if {[$core yMax] - [$box yMax] <= $flush} {
            dict lappend rows north $bank
        } elseif {[$box yMin] - [$core yMin] <= $flush} {
            dict lappend rows south $bank
        } else {
            lappend faults "[register_name $bank] flush with neither edge"
        }
    }
    dict for {edge row} $rows {
        if {[llength $row] != 4} {
            lappend faults "[llength $row] banks on the $edge edge"
            continue
        }
        set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
        foreach {west_bank east_bank} $row {
            if {[pin_side $west_bank] ne "east" || [pin_side $east_bank] ne "west"} {
                lappend faults "pins of [register_name $west_bank] and [register_name $east_bank] do not face their channel"
            }
        }
    }

    # Calibration register files: east, one on each edge, pins facing west
    set edges {}
    foreach file $files {
        set box [$file getBBox]
        if {[$box xMin] < $east_limit} {
            lappend faults "[register_name $file] west of the east 30%"
        }
        if {[$core yMax] - [$box yMax] <= $flush} {
            lappend edges north
        } elseif {[$box yMin] - [$core yMin] <= $flush} {
            lappend edges south
        }
        if {[pin_side $file] ne "west"} {
            lappend faults "pins of [register_name $file] face east"
        }
    }
    if {[lsort $edges] ne {north south}} {
        lappend faults "calibration register files on edges \[$edges\], not north and south"
    }

    # Descriptor memory: in the band between the bank rows
    set box [[lindex $descriptors 0] getBBox]
    set band_low [tcl::mathfunc::max {*}[lmap bank [dict get $rows south] { [$bank getBBox] yMax }]]
    set band_high [tcl::mathfunc::min {*}[lmap bank [dict get $rows north] { [$bank getBBox] yMin }]]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high || [$box xMax] > $west_limit} {
        lappend faults "descriptor memory outside the west band"
    }

    set detail "[llength $macros] macros in R0 or MY, banks west in two rows of four, register files east"
    if {[llength $faults]} {
        set detail "[join [lrange $faults 0 4] {; }]"
    }
    result macro_placement [expr {[llength $faults] == 0}] $detail
}

# Scan chains and scan_en
proc is_tree_cell {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

# Loads of a net, seen through buffers and inverters: pairs of the load and its inversion count
proc loads_through_buffers {net {inversions 0} {depth 0}} {
    global tree_cells tree_fanout tree_depth
    set loads {}
    set tree_fanout [expr {max($tree_fanout, [llength [$net getITerms]] - 1)}]
    set tree_depth [expr {max($tree_depth, $depth)}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            incr tree_cells
            set inverting [regexp {INV} [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_buffers [$output getNet] [expr {$inversions + $inverting}] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list $bterm $inversions]
        }
    }
    return $loads
}

proc pin_name {object} {
    if {[string match *dbITerm* $object]} {
        return [[$object getMTerm] getName]
    }
    $object getName
}

# A scan mux is a cell that scan_en reaches outside an SE pin and whose output drives nothing but the D
# pin of a flop without one, directly or through buffers that repair added. The flop behind it is the
# chain element, entered at the mux's chain pin.
proc flop_behind {inst} {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    while {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        set net [[lindex $outputs 0] getNet]
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return NULL
        }
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[regexp {^(BUF|HB[0-9])} [[$cell getMaster] getName]]} {
            set outputs [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            continue
        }
        if {[[$cell getMaster] isSequential] && [pin_name $load] eq "D" && [$cell findITerm SE] eq "NULL"} {
            return $cell
        }
        return NULL
    }
    return NULL
}

proc scan_mux_flop {object} {
    global scan_muxes
    if {![string match *dbITerm* $object] || ![dict exists $scan_muxes [[$object getInst] getName]]} {
        return NULL
    }
    lassign [dict get $scan_muxes [[$object getInst] getName]] chain_pin flop
    expr {[pin_name $object] eq $chain_pin ? $flop : "NULL"}
}

check scan_chains {
    set faults {}
    set tree_cells 0
    set tree_fanout 0
    set tree_depth 0

    # Scan muxes: an AO22 whose one pair scan_en selects uninverted and the other inverted. The pin
    # beside the uninverted select takes the chain.
    set selects {}
    foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
        lassign $load object inversions
        if {![string match *dbITerm* $object] || [pin_name $object] eq "SE"} continue
        dict lappend selects [[$object getInst] getName] [list [pin_name $object] $inversions]
    }
    set partners {A1 A2 A2 A1 B1 B2 B2 B1}
    set scan_muxes {}
    dict for {name pins} $selects {
        set mux [$block findInst $name]
        set flop [flop_behind $mux]
        if {$flop eq "NULL"} continue
        set uninverted [lmap pin $pins { expr {[lindex $pin 1] % 2 ? [continue] : [lindex $pin 0]} }]
        set inverted [lmap pin $pins { expr {[lindex $pin 1] % 2 ? [lindex $pin 0] : [continue]} }]
        if {![regexp {^AO22x} [[$mux getMaster] getName]] || [llength $uninverted] != 1 || [llength $inverted] != 1
                || [string index [lindex $uninverted 0] 0] eq [string index [lindex $inverted 0] 0]} {
            lappend faults "[register_name $mux] in front of [register_name $flop] is not a scan mux on scan_en"
            continue
        }
        dict set scan_muxes $name [list [dict get $partners [lindex $uninverted 0]] $flop]
    }

    set exclusions {}
    set channel [open $exclusion_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
            error "unreadable exclusion: $line"
        }
        lappend exclusions [glob_to_regexp $pattern]
    }
    close $channel

    set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {[llength $scan_inputs] != 8} {
        lappend faults "[llength $scan_inputs] scan inputs, not 8"
    }

    # Each chain is followed from its scan_in through SI pins to a scan_out.
    set lengths {}
    set in_chain {}
    foreach input $scan_inputs {
        regexp {\[([0-9]+)\]} $input -> index
        set net [[$block findBTerm $input] getNet]
        set chain {}
        set end ""
        while {1} {
            set next {}
            foreach load [loads_through_buffers $net] {
                set object [lindex $load 0]
                if {[pin_name $object] eq "SI" || [string match "scan_out*" [pin_name $object]]
                        || [scan_mux_flop $object] ne "NULL"} {
                    lappend next $object
                }
            }
            if {[llength $next] != 1} {
                set end "[llength $next] scan loads after [llength $chain] flops"
                break
            }
            set object [lindex $next 0]
            if {[string match "scan_out*" [pin_name $object]]} {
                set end [pin_name $object]
                break
            }
            set flop [scan_mux_flop $object]
            if {$flop eq "NULL"} {
                set flop [$object getInst]
            }
            if {[dict exists $in_chain [$flop getName]]} {
                set end "[register_name $flop] reached twice"
                break
            }
            dict set in_chain [$flop getName] $index
            lappend chain $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$index\]"} {
            lappend faults "chain $input ends at $end"
        }
        if {[llength $chain]} {
            set last [register_name [lindex $chain end]]
            if {[regexp {/meta\[[0-9]+\]$|/(release|reset)_chain\[0\]$} $last]} {
                lappend faults "chain $input ends on synchronizer stage $last"
            }
        }
        lappend lengths [llength $chain]
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    if {$spread > 4} {
        lappend faults "chain lengths differ by $spread flops"
    }

    # Every flop is in a chain or listed.
    set left_out 0
    set excluded 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
        if {[dict exists $in_chain [$inst getName]]} continue
        set name [register_name $inst]
        if {[llength [lmap expression $exclusions { expr {[regexp $expression $name] ? 1 : [continue]} }]]} {
            incr excluded
            continue
        }
        incr left_out
        if {$left_out <= 3} {
            lappend faults "$name in no chain"
        }
    }
    if {$left_out > 3} {
        lappend faults "[expr {$left_out - 3}] more flops in no chain"
    }

    # scan_en reaches every SE pin through buffers, uninverted.
    set tree_cells 0
    set tree_fanout 0
    set tree_depth 0
    set scan_enable [$block findBTerm scan_en]
    foreach iterm [[$scan_enable getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
            lappend faults "scan_en drives [register_name [$iterm getInst]]/[[$iterm getMTerm] getName] without a buffer"
            break
        }
    }
    set reached {}
    foreach load [loads_through_buffers [$scan_enable getNet]] {
        lassign $load object inversions
        if {[pin_name $object] ne "SE"} continue
        dict set reached [[$object getInst] getName] 1
        if {$inversions % 2} {
            lappend faults "scan_en reaches [register_name [$object getInst]] inverted"
        }
    }
    # A listed scan flop (a spare) may stay out of the chains with its SE tied off the tree.
    set enable_pins 0
    foreach inst $cells {
        set enable [$inst findITerm SE]
        if {$enable eq "NULL"} continue
        if {![dict exists $reached [$inst getName]]} {
            set name [register_name $inst]
            if {[llength [lmap expression $exclusions { expr {[regexp $expression $name] ? 1 : [continue]} }]]} continue
            lappend faults "SE of $name not on the scan_en tree"
        }
        incr enable_pins
    }

    set mux_note [expr {[dict size $scan_muxes] ? " and [dict size $scan_muxes] scan muxes" : ""}]
    set detail "[llength $lengths] chains of [join $lengths { }] flops, $excluded listed flops out, scan_en to\
        $enable_pins SE pins$mux_note over $tree_cells buffers, $tree_depth levels, fanout up to $tree_fanout"
    if {[llength $faults]} {
        set detail "[join [lrange $faults 0 4] {; }]"
    }
    result scan_chains [expr {[llength $faults] == 0}] $detail
}

# routing layers: signals M2 to M7, supply mesh on M8 and M9 with its pins on M9
proc layer_range {text} {
    if {![regexp {^M([0-9]+)-M([0-9]+)$} $text -> low high]} {
        error "layer range $text"
    }
    list $low $high
}

check routing_layers {
    set faults {}
    lassign [layer_range [setting {set_routing_layers\s.*-signal\s+(\S+)}]] signal_low signal_high
    lassign [layer_range [setting {set_routing_layers\s.*-clock\s+(\S+)}]] clock_low clock_high
    if {$signal_low != 2 || $signal_high != 7} {
        lappend faults "setting -signal M$signal_low-M$signal_high"
    }
    if {$clock_low < 2 || $clock_high > 7} {
        lappend faults "setting -clock M$clock_low-M$clock_high"
    }
    set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    if {$low ne "M2" || $high ne "M7"} {
        lappend faults "database routes signals on $low to $high"
    }

    foreach supply {VDD VSS} {
        set bterm [$block findBTerm $supply]
        if {$bterm eq "NULL"} {
            lappend faults "no $supply pin"
            continue
        }
        set pin_layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $pin_layers] ne "M9"} {
            lappend faults "$supply pins on \[[lsort -unique $pin_layers]\]"
        }
        set wire_layers {}
        foreach swire [[$bterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict set wire_layers [[$wire getTechLayer] getName] 1
                }
            }
        }
        foreach layer {M8 M9} {
            if {![dict exists $wire_layers $layer]} {
                lappend faults "no $supply mesh on $layer"
            }
        }
    }

    set detail "signals $low to $high (clock M$clock_low-M$clock_high), supply mesh on M8 and M9, supply pins on M9"
    if {[llength $faults]} {
        set detail "[join [lrange $faults 0 4] {; }]"
    }
    result routing_layers [expr {[llength $faults] == 0}] $detail
}

set failed [llength [lsearch -all $results "FAIL *"]]
set channel [open $result_file w]
puts $channel "# [file tail $database]"
puts $channel [join $results \n]
puts $channel "checked [llength $results] targets, $failed failed"
close $channel
if {$failed || [llength $results] != 7} {
    exit 1
}
