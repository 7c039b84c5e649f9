# Stand-alone hand-off constraints of the final layout, one step a session (HANDOFF_STEP)

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/sdc_text.tcl

set step $::env(HANDOFF_STEP)
if {$step ni {write merge reread read}} {
    error "unknown step $step"
}

proc read_layout {} {
    read_libraries
    read_db $::env(FLOW_INPUT)
    read_spef $::env(FLOW_SPEF)
    check_annotation $::env(FLOW_SPEF)
}

# Worst setup and hold slack of the design and of the paths from or to each port, in ps
proc timing_figures {} {
    set figures [list design [format %.4f [worst_slack -max]] [format %.4f [worst_slack -min]]]
    foreach port [concat [all_inputs] [all_outputs]] {
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths $direction $port -path_delay $delay] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.4f [sta::time_sta_ui [$path slack]]]}]
        }
        lappend figures [get_full_name $port] {*}$slacks
    }
    return $figures
}

# A hand-off SDC must read without the sign-off helper, as the top has none.
proc refuse_source {} {
    rename ::source ::handoff_refused_source
    proc ::source {args} {
        error "source is refused in a hand-off SDC: $args"
    }
}

proc write_result {line} {
    puts $line
    set result [open $::env(HANDOFF_RESULT) w]
    puts $result $line
    close $result
}

# constraints of one mode at one corner, with what the sign-off helper gave written out
if {$step eq "write"} {
    set corner $::env(FLOW_CORNERS)
    set source_sdc $::env(FLOW_SDC)
    read_layout

    # The reference pins are chosen with the SPEF read, as sign-off chooses them.
    set ::clock_tree_built 1
    read_sdc $source_sdc
    set figures [timing_figures]

    # A variable set from an object query stands for that query, and one set from at_mean_arrival for
    # the clock and the full name of the pin that it chose. The helper runs again here, after the whole
    # file. Port delays and exceptions move no clock arrival, so it picks the pins that it picked while
    # the file was read, and the slack check of the written file would show it if not.
    set words {}
    set references {}
    proc expand {command} {
        global words
        foreach {name text} $words {
            set replacement [string map {\\ \\\\ & \\&} $text]
            regsub -all "(\\{\\*\\})?\\\$$name\\M" $command $replacement command
        }
        return $command
    }

    # A number that the constraints derive, as in [expr {0.03 * $half_period}], is written as its value
    # once its variables are expanded.
    proc evaluate {command} {
        while {[regexp -indices {\[expr \{([^{}\[\]$]*)\}\]} $command whole expression]} {
            set value [expr [string range $command {*}$expression]]
            set command [string replace $command {*}$whole $value]
        }
        return $command
    }

    proc write_items {items} {
        global words references
        set lines {}
        foreach item $items {
            lassign $item kind text
            if {$kind ne "command"} {
                lappend lines [expr {$kind eq "blank" ? "" : $text}]
                continue
            }
            set command [command_name $text]
            if {$command eq "set"} {
                if {![regexp {^\s*set\s+(\S+)\s+(.*\S)\s*$} $text -> name value]} {
                    error "cannot write out: $text"
                }
                if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
                    set choice [at_mean_arrival $clock]
                    if {[llength $choice] != 4} {
                        error "at_mean_arrival $clock chose no pin, so the clock is ideal or stopped"
                    }
                    set pin [get_full_name [lindex $choice 3]]
                    dict set references $clock $pin
                    lappend words $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
                } elseif {[regexp {^\[(\S+)\M.*\]$} $value -> query] && $query in $::sdc_queries} {
                    lappend words $name [expand $value]
                } elseif {[regexp {^-?[0-9.]+$} [set number [evaluate [expand $value]]]]} {
                    lappend words $name $number
                } else {
                    error "cannot write out: $text"
                }
                continue
            }
            if {$command eq "if"} {
                if {[catch {llength $text} length] || $length != 3
                        || ![string match {*::clock_tree_built*} [lindex $text 1]]} {
                    error "only a plain if on ::clock_tree_built can be written out: $text"
                }
                lassign $text - condition body
                if {[uplevel #0 [list expr $condition]]} {
                    set inner [lmap line [split [string trim $body \n] \n] { regsub {^    } $line "" }]
                    lappend lines {*}[write_items [split_commands [join $inner \n]]]
                }
                continue
            }
            if {$command eq "source"} {
                if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $text -> name]} {
                    lappend lines {*}[write_items [read_commands [file join [file dirname $::env(FLOW_SDC)] $name]]]
                } elseif {![regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text]} {
                    error "a sourced file other than the sign-off helper cannot be written out: $text"
                }
                continue
            }
            set written [evaluate [expand $text]]
            set faults [plain_sdc_faults $written]
            if {[llength $faults]} {
                error "cannot write out ([join $faults {, }]): $written"
            }
            lappend lines $written
        }
        return $lines
    }

    set body [write_items [read_commands $source_sdc]]

    # The checks of the tree flag are gone, so blank lines that stood around them may pile up.
    set text [string trim [regsub -all {\n{3,}} [join $body \n] "\n\n"] \n]
    set header [list "# Generated by flow/handoff_sdc.tcl (make handoff) from constraints/[file tail $source_sdc] and the final" \
        "# layout with its SPEF; not edited by hand." "# Corner: [string toupper $corner]" \
        "# Port budgets count from the clock arrival at the register clock pin nearest each clock's mean arrival:"]
    dict for {clock pin} $references {
        lappend header "#   $clock $pin"
    }
    set output [open $::env(HANDOFF_SDC) w]
    puts $output [join $header \n]
    puts $output $text
    close $output

    set record [open $::env(HANDOFF_RECORD) w]
    foreach {name setup hold} $figures {
        puts $record [list slacks $name $setup $hold]
    }
    close $record
}

# One file for the mode where every corner chose the same pins, else one for each corner. The other
# form is removed, so that no stale file is handed off.
if {$step eq "merge"} {
    set mode $::env(HANDOFF_MODE)
    set folder $::env(HANDOFF_DIR)
    set texts {}
    foreach corner $::env(HANDOFF_CORNERS) {
        set file [open [file join $::env(HANDOFF_CANDIDATES) ${top}_${mode}_$corner.sdc]]
        dict set texts $corner [read $file]
        close $file
    }
    foreach old [glob -nocomplain -directory $folder ${top}_${mode}.sdc ${top}_${mode}_*.sdc] {
        file delete $old
    }

    set corners [dict keys $texts]
    set bodies [lmap text [dict values $texts] { regsub -line {^# Corner: .*$} $text "" }]
    set list [open $::env(HANDOFF_LIST) w]
    if {[llength [lsort -unique $bodies]] == 1} {
        set names [string toupper [join [lrange $corners 0 end-1] ", "]]
        set line "# Corners: $names and [string toupper [lindex $corners end]], which chose the same reference pins"
        set output [open [file join $folder ${top}_$mode.sdc] w]
        puts -nonewline $output [regsub -line {^# Corner: .*$} [dict get $texts [lindex $corners 0]] $line]
        close $output
        puts $list "${top}_$mode.sdc [join $corners]"
    } else {
        foreach corner $corners {
            set output [open [file join $folder ${top}_${mode}_$corner.sdc] w]
            puts -nonewline $output [dict get $texts $corner]
            close $output
            puts $list "${top}_${mode}_$corner.sdc $corner"
        }
    }
    close $list
}

# The hand-off file, read back in a fresh session of the same timer, must give every worst slack that
# the mode's own constraints gave, for the design and for the paths of each port.
if {$step eq "reread"} {
    set corner $::env(FLOW_CORNERS)
    read_layout
    refuse_source
    read_sdc $::env(HANDOFF_SDC)

    set expected {}
    set record [open $::env(HANDOFF_RECORD)]
    while {[gets $record line] >= 0} {
        if {[lindex $line 0] eq "slacks"} {
            dict set expected [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $record

    set figures [timing_figures]
    set differences {}
    foreach {name setup hold} $figures {
        if {![dict exists $expected $name]} {
            lappend differences "$name is new"
        } elseif {[list $setup $hold] ne [dict get $expected $name]} {
            lappend differences "$name $setup/$hold ps against [join [dict get $expected $name] /]"
        }
    }
    set ports [expr {[llength $figures] / 3 - 1}]
    if {[dict size $expected] != $ports + 1} {
        lappend differences "[expr {[dict size $expected] - 1}] ports expected"
    }
    lassign [lrange $figures 1 2] setup hold
    set passed [expr {[dict size $expected] > 0 && ![llength $differences]}]
    write_result [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] slack_$corner \
        "[file tail $::env(HANDOFF_SDC)] against the mode's constraints in the layout tool, same layout and SPEF:\
        worst setup $setup ps, hold $hold ps, $ports ports[expr {[llength $differences] ?\
        ", differences: [join [lrange $differences 0 9] {; }]" : ", every worst slack equal"}]"]
}

# One hand-off file read as the top reads it: the hand-off netlist and SPEF, the kit's Liberty of one
# corner and the macros', and no sign-off helper. Any error or warning while it is read fails, and so
# does a command that is no plain SDC or a path of this machine in the file.
if {$step eq "read"} {
    set sdc $::env(HANDOFF_SDC)
    set name [file tail $sdc]
    set corners $::env(HANDOFF_SDC_CORNERS)
    set ::env(FLOW_CORNERS) [lindex $corners 0]

    set file [open $sdc]
    set text [read $file]
    close $file
    set paths {}
    foreach {- path} [regexp -all -inline {(?:^|[\s\{\["'=])((?:/|~/)[\w.-][^\s\}\]"';]*)} $text] {
        lappend paths $path
    }

    set commands 0
    set unplain {}
    foreach item [split_commands $text] {
        lassign $item kind command
        if {$kind ne "command"} continue
        incr commands
        foreach fault [plain_sdc_faults $command] {
            lappend unplain "[lindex [split $command \n] 0]: $fault"
        }
    }
    set references [lsort -unique [regexp -all -inline {\-clock \S+ -reference_pin \[get_pins \{[^\}]*\}\]} $text]]

    read_kit
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
    read_spef $::env(HANDOFF_SPEF)

    # The timer's messages are caught with the file's own errors, which stop the reading.
    proc read_caught {sdc} {
        global read_failed read_error
        set read_failed [catch { read_sdc $sdc } read_error]
    }
    refuse_source
    set read_failed 1
    set read_error "the reading did not run"
    with_output_to_variable messages [list read_caught $sdc]
    set faults {}
    if {$read_failed} {
        lappend faults "read_sdc stopped: [lindex [split $read_error \n] 0]"
    }
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning|error} $line]} {
            lappend faults [string trim $line]
        }
    }
    set faults [lrange $faults 0 4]
    if {[llength $paths]} {
        lappend faults "names the paths [lsort -unique $paths]"
    }
    if {[llength $unplain]} {
        lappend faults "[llength $unplain] faults of plain SDC, as [join [lrange $unplain 0 2] {; }]"
    }

    set form [expr {[llength $corners] > 1 ? "one file for [string toupper [join $corners {, }]], which chose the same\
        reference pins" : "one file for [string toupper $corners] alone, since the chosen reference pins differ by corner"}]
    set pins [join [lmap reference $references {
        regexp {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $reference -> clock pin
        set reference "$clock $pin"
    }] ", "]
    write_result [format "%s %-22s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] sdc_[join $corners _] \
        "$name, $form: $commands commands read in a fresh session with source refused[expr {[llength $faults] ?\
        ", faults: [join $faults {; }]" : ", no error, warning or path of this machine"}];\
        reference pins: [expr {$pins eq "" ? "none" : $pins}]"]
}
