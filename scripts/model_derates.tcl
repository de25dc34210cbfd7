# -----------------------------------------------------------------------------
# model_derates.tcl : session figures behind the timing model's arcs
# -----------------------------------------------------------------------------

# Times are written in the constraints' unit (ps). A clock is named by its
# source pin, as the model's related_pin names it.

proc model_clock_pin {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

# Time of a clock's rising or falling edge in its first period
proc model_edge_time {clock edge} {
    set waveform [[get_clocks $clock] waveform]
    return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall"}]]]
}

# =============================================================================
# Clock uncertainty
# =============================================================================

# A path end has no uncertainty of its own, so it is taken from the required
# time: the capture edge with its tree delay, less the check's margin, with
# the CRPR credit taken back out. A bound that ignores clock latency has a
# tree delay of zero and no uncertainty.
proc model_path_uncertainty {path} {
    set capture [expr {[$path target_clk_time] + [$path target_clk_delay]}]
    if {[$path min_max] eq "max"} {
        set value [expr {$capture + [$path check_crpr] - [$path margin] - [$path required]}]
    } else {
        set value [expr {[$path required] - $capture - [$path margin] - [$path check_crpr]}]
    }
    set value [format %.3f [sta::time_sta_ui $value]]
    if {$value == 0} {
        return 0.000
    }
    return $value
}

# One line a port, check and clock of the block: that clock captures an
# input's paths or launches an output's.
proc model_uncertainty_lines {} {
    set lines {}
    foreach clock [all_clocks] {
        set pin [model_clock_pin $clock]
        foreach {check delay} {setup max hold min} {
            foreach port [all_inputs -no_clocks] {
                set path [lindex [find_timing_paths -path_delay $delay -from $port -to $clock] 0]
                if {$path ne ""} {
                    lappend lines [list uncertainty [get_full_name $port] $check $pin [model_path_uncertainty $path]]
                }
            }
            foreach port [all_outputs] {
                set path [lindex [find_timing_paths -path_delay $delay -from $clock -to $port] 0]
                if {$path ne ""} {
                    lappend lines [list uncertainty [get_full_name $port] $check $pin [model_path_uncertainty $path]]
                }
            }
        }
    }
    return $lines
}

# =============================================================================
# Delays that the derates scale
# =============================================================================

# Early and late arrival at each output for each launching clock edge and
# output transition, counted from that edge at the clock pin; the clock
# trees' earliest and latest register pin; the delay of each path from an
# input straight to an output.
proc model_delay_lines {state} {
    set lines {}

    # Paths through the block
    set through {}
    set most [expr {[llength [all_inputs]] * [llength [all_outputs]]}]
    foreach delay {max min} {
        foreach rise_fall {rise fall} {
            set paths [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] \
                           -${rise_fall}_to [all_outputs] -group_path_count $most -endpoint_path_count $most]
            foreach path $paths {
                set points [get_property $path points]
                set start [get_full_name [get_property [lindex $points 0] pin]]
                set end [get_full_name [get_property $path endpoint]]
                set key [list $start $end $rise_fall]
                if {[dict exists $through $key $delay]} continue
                set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                dict set through $key $delay $value
            }
        }
    }
    dict for {key values} $through {
        lassign $key start end rise_fall
        if {![dict exists $values max] || ![dict exists $values min]} {
            error "model_derates: the path from $start to $end is timed one way only"
        }
        lappend lines [list through $state $start $end $rise_fall \
            [format %.4f [dict get $values min]] [format %.4f [dict get $values max]]]
    }

    # Clock-to-output. An output that a path through the block also reaches
    # would have that input's delay in its arrival, so the session stops on it.
    set pattern {\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)}
    set through_ends [lsort -unique [lmap key [dict keys $through] {lindex $key 1}]]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        with_output_to_variable text {report_arrival -digits 4 $port}
        set found [regexp -all -inline $pattern $text]
        if {[llength $found] && $name in $through_ends} {
            error "model_derates: $name is reached both from a clock and through the block"
        }
        foreach {match clock mark rise_early rise_late fall_early fall_late} $found {
            set pin [model_clock_pin [get_clocks $clock]]
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set origin [model_edge_time $clock $edge]
            foreach {rise_fall early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
                lappend lines [list arrival $state $name $pin $edge $rise_fall \
                    [format %.4f [expr {$early - $origin}]] [format %.4f [expr {$late - $origin}]]]
            }
        }
    }

    # Clock tree insertion
    with_output_to_variable text {report_clock_latency -digits 4}
    set clock ""
    set rise_fall ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> rise_fall]} continue
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            if {$clock eq "" || $rise_fall eq ""} {
                error "model_derates: clock latency line before its clock: '$line'"
            }
            lappend lines [list latency $state [model_clock_pin [get_clocks $clock]] $rise_fall $early $late]
            set rise_fall ""
        }
    }
    return $lines
}

# =============================================================================
# Figures file
# =============================================================================

proc write_model_figures {path corner lines} {
    set handle [open $path w]
    puts $handle "# Figures of the views session for model_derates.py"
    puts $handle "corner $corner"
    foreach line $lines {
        puts $handle [join $line " "]
    }
    puts $handle "end"
    close $handle
}
