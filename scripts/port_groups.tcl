# -----------------------------------------------------------------------------
# port_groups.tcl : port groups of gse and their worst slack
# -----------------------------------------------------------------------------

# Groups by port name. A port that no pattern takes forms a group of its own.
set group_patterns {
    mem_req_ {mem_req_*}
    mem_rsp_ {mem_rsp_*}
    qry_     {qry_*}
    res_     {res_*}
    s_axil_  {s_axil_*}
    scan_    {scan_*}
    resets   {*_rst_n}
}

proc port_group {name} {
    global group_patterns
    dict for {group patterns} $group_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return $name
}

# Ports of each group and direction, clock inputs left out
proc group_members {} {
    set members {}
    foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
        foreach port $ports {
            dict lappend members [list [port_group [get_full_name $port]] $direction] $port
        }
    }
    return $members
}

# One line a group and direction: slack, startpoint and endpoint of its worst
# path, from its inputs or to its outputs, or none
proc report_group_slack {prefix check members directions} {
    set path_delay [dict get {setup max hold min} $check]
    dict for {key ports} $members {
        lassign $key group direction
        if {$direction ni $directions} continue
        set side [dict get {input -from output -to} $direction]
        set path [lindex [find_timing_paths -path_delay $path_delay $side $ports] 0]
        if {$path eq ""} {
            puts "$prefix slack $check $direction $group none"
            continue
        }
        puts [format "%s slack %s %s %s %.2f %s %s" $prefix $check $direction $group \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
