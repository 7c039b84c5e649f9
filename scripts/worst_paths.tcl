# Worst paths of each clock and worst slack at each port group, at one mode and corner

source [file join [file dirname [info script]] corner.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
read_corner $corner $::env(CHECK_DATABASE) $::env(CHECK_SDC) $spef

# Setup is judged at SS and hold at FF.
switch $corner {
    ss { set check setup; set delay max }
    ff { set check hold; set delay min }
    default { error "worst paths are taken at ss or ff, not $corner" }
}

# clocks and port groups of each mode
set mode_clocks {
    func  {clk_dac clk_h clk_q pclk}
    shift {scan_clk}
}
set mode_ports {
    func {
        east_inputs  from {mon_data[*]}
        east_outputs to   {dac_i[*] dac_q[*]}
        west_inputs  from {sync trig_valid trig_index[*]}
        west_outputs to   {trig_ready}
        apb_inputs   from {paddr[*] psel penable pwrite pwdata[*] pstrb[*]}
        apb_outputs  to   {prdata[*] pready pslverr}
    }
    shift {
        scan_inputs  from {scan_in[*]}
        scan_outputs to   {scan_out[*]}
    }
}
if {![dict exists $mode_clocks $mode]} {
    error "unknown mode $mode"
}

set table [open $::env(CHECK_OUTPUT).part w]
puts $table [join [list mode $mode corner $corner check $check database $::env(CHECK_DATABASE) spef $spef] \t]

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} $master
}

# The launch clock's network delay and the launching cell's clock-to-output, read from the path's own
# report. The path-end object leaves out the launch edge of a crossing, so its arrivals cannot give them.
proc launch_figures {path_end first_pin} {
    with_output_to_variable text { sta::report_path_end $path_end }
    set network ""
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
            set network $delay
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s} $line -> delay pin] && $pin eq $first_pin} {
            if {$network eq ""} {
                error "no launch clock delay ahead of $first_pin in the report of its path"
            }
            return [list [expr {$network * 1e-12}] [expr {$delay * 1e-12}]]
        }
    }
    error "$first_pin not found in the report of its path"
}

# Stages of a data path, each the wire into a cell and the cell's own arc, as {instance master delay}.
# The launching register's clock-to-output is the first stage.
proc path_stages {path_end clock_to_output} {
    set points [$path_end points]
    if {[llength $points] < 2} {
        error "path to [get_full_name [$path_end pin]] has [llength $points] points"
    }
    set first [[lindex $points 0] pin]
    set stages {}
    if {![$first is_top_level_port]} {
        set instance [$first instance]
        lappend stages [list [get_full_name $instance] [get_name [get_lib_cells -of_objects $instance]] $clock_to_output]
    }
    set wire 0.0
    set arrival [[lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set increment [expr {[$point arrival] - $arrival}]
        set arrival [$point arrival]
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $increment}]
            continue
        }
        set instance [$pin instance]
        lappend stages [list [get_full_name $instance] [get_name [get_lib_cells -of_objects $instance]] \
            [expr {$wire + $increment}]]
        set wire 0.0
    }
    # A wire into an output port or a register pin stands alone.
    if {$wire != 0.0} {
        lappend stages [list wire "" $wire]
    }
    return $stages
}

# Runs of buffers join into one contribution, since hold repair builds them. The three largest
# contributions are named.
proc largest_contributions {stages} {
    set contributions {}
    set run {}
    foreach stage [concat $stages [list {end "" 0.0}]] {
        lassign $stage instance master delay
        if {[is_buffer $master]} {
            lappend run $stage
            continue
        }
        if {[llength $run] == 1} {
            lappend contributions [lindex $run 0]
        } elseif {[llength $run] > 1} {
            set total [tcl::mathop::+ {*}[lmap item $run { lindex $item 2 }]]
            lappend contributions [list "[llength $run] buffers" "[lindex $run 0 0] to [lindex $run end 0]" $total]
        }
        set run {}
        if {$instance ne "end"} {
            lappend contributions $stage
        }
    }
    set named {}
    foreach item [lrange [lsort -real -decreasing -index 2 $contributions] 0 2] {
        lassign $item instance master delay
        if {$delay < 0.05e-12} break
        lappend named [format "%s %s %s" $instance [expr {$master eq "" ? "" : "($master)"}] [picoseconds $delay]]
    }
    return [join $named "; "]
}

proc point_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

# Five worst paths of each clock's own group
set path_count 5
foreach clock [dict get $mode_clocks $mode] {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock $clock is not defined in $::env(CHECK_SDC)"
    }
    set path_ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] < $path_count} {
        error "$clock has [llength $path_ends] $check paths, $path_count wanted"
    }
    puts $table [join [list section $check $mode $corner $clock] \t]
    puts $table [join {path slack_ps start end launch capture data_ps cells skew_ps largest} \t]
    foreach path_end $path_ends {
        set points [$path_end points]
        set start_pin [[lindex $points 0] pin]
        if {[$start_pin is_top_level_port]} {
            set stages [path_stages $path_end 0.0]
            set skew -
        } else {
            lassign [launch_figures $path_end [get_full_name $start_pin]] launch_delay clock_to_output
            set stages [path_stages $path_end $clock_to_output]
            set skew [expr {[$path_end is_output_delay] ? "-" : [picoseconds [expr {[$path_end target_clk_delay] - $launch_delay}]]}]
        }
        set data [tcl::mathop::+ {*}[lmap stage $stages { lindex $stage 2 }]]
        set cells [llength [lsearch -all -inline -not -index 0 $stages wire]]
        set launch [expr {[$path_end startpoint_clock] eq "NULL" ? "none" : [get_name [$path_end startpoint_clock]]}]
        puts $table [join [list path [picoseconds [$path_end slack]] [point_name $start_pin] \
            [get_full_name [$path_end pin]] $launch [get_name [$path_end endpoint_clock]] [picoseconds $data] $cells \
            $skew [largest_contributions $stages]] \t]
    }
}

# Worst slack at each port group, over every path group that its ports reach
puts $table [join [list section $check $mode $corner ports] \t]
puts $table [join {port group slack_ps port register launch capture} \t]
foreach {group side patterns} [dict get $mode_ports $mode] {
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} {
            error "$pattern of port group $group matches no port"
        }
    }
    set ports [get_ports $patterns]
    set worst ""
    foreach path_end [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "no $check path at port group $group"
    }
    set start_pin [[lindex [$worst points] 0] pin]
    if {$side eq "from"} {
        set port [get_full_name $start_pin]
        set register [point_name [$worst pin]]
    } else {
        set port [get_full_name [$worst pin]]
        set register [point_name $start_pin]
    }
    set launch [expr {[$worst startpoint_clock] eq "NULL" ? "none" : [get_name [$worst startpoint_clock]]}]
    puts $table [join [list port $group [picoseconds [$worst slack]] $port $register $launch \
        [get_name [$worst endpoint_clock]]] \t]
}

puts $table end
close $table
file rename -force $::env(CHECK_OUTPUT).part $::env(CHECK_OUTPUT)
