# -----------------------------------------------------------------------------
# margin.tcl : frozen layout timed with given parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib.tcl]

set out_dir $::env(MARGIN_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# =============================================================================
# Layout, parasitics and constraints
# =============================================================================

read_libraries
read_def $::env(MARGIN_DEF)

# The parasitics are read again after the constraints, because an SDC that
# asks for a mean clock arrival fixes each net's reduced model before then.
proc read_parasitics {} {
    read_spef -corner ss $::env(MARGIN_SPEF_SS)
    read_spef -corner ff $::env(MARGIN_SPEF_FF)
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_parasitics

# =============================================================================
# Reports
# =============================================================================

# Endpoints below the given slack, in ps, counted once across path groups
proc ends_below {corner side limit report} {
    report_checks -path_delay $side -corner $corner -group_path_count 1000000 \
        -slack_max $limit -format end > $report
    set ends {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {\((MET|VIOLATED)\)} $line]} {
            continue
        }
        if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required arrival slack]} {
            error "cannot parse '$line' in $report"
        }
        if {$slack < $limit} {
            dict set ends $pin 1
        }
    }
    close $handle
    return [dict size $ends]
}

set limits_ps {0 10 20}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-6s %-6s %10s %12s %8s %8s %8s" corner check wns_ps tns_ps {*}[lmap limit $limits_ps { list "<$limit" }]]
foreach corner {ss ff} {
    foreach {check side} {setup max hold min} {
        set counts [lmap limit $limits_ps { ends_below $corner $side $limit $out_dir/${check}_${corner}_$limit.ends }]
        puts $summary [format "%-6s %-6s %10.1f %12.1f %8d %8d %8d" $corner $check \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] {*}$counts]
    }
}
close $summary

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $out_dir/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $out_dir/hold_ff.rpt
