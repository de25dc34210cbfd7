# -----------------------------------------------------------------------------
# lib.tcl : shared procedures of the gse flow
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# =============================================================================
# Libraries and design
# =============================================================================

proc read_libraries {} {
    global platform corner_names corner_files vt_tags sram_masters

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }

    define_corners {*}$corner_names
    foreach {corner suffix} $corner_files {
        foreach vt {RVT LVT SLVT} {
            foreach pattern [list SEQ_${vt}_${suffix}_nldm_220123.lib INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                                  SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz AO_${vt}_${suffix}_nldm_211120.lib.gz \
                                  OA_${vt}_${suffix}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$pattern
            }
        }
        # The SRAM views are typical only and serve both corners.
        foreach master $sram_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }
    }
}

proc read_constraints {} {
    global platform dont_use_cells
    read_sdc $::env(SDC_FUNC)
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
    run_hook constraints
}

# Scan enable is left free during the repairs, so that shift paths get their
# buffers and hold cells too. It arrives at the mean clock arrival, as the
# shift constraints give it; from the clock's edge at the port it took hold
# cells for 180 ps that sign-off never sees. Reports and checks hold it low
# as written.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
}

# Hold repair pads with the slowest buffers and the hold cells alone.
proc repair_hold {args} {
    global hold_margin hold_fast_buffers
    set_dont_use $hold_fast_buffers
    repair_timing -hold -hold_margin $hold_margin {*}$args
    unset_dont_use $hold_fast_buffers
}

proc hold_scan_enable {} {
    unset_input_delay -clock clk_core [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}

proc open_stage {stage} {
    global flow_dir thread_count
    set_thread_count $thread_count
    read_libraries
    read_db $flow_dir/$stage.odb
    read_constraints
}

proc save_stage {stage {def_name ""}} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    if {$def_name ne ""} {
        write_def $flow_dir/$def_name
    }
}

# Tool-specific settings live outside the flow and are sourced by name.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
        if {[info commands hook_$name] ne ""} {
            hook_$name
        }
    }
}

# =============================================================================
# Queries
# =============================================================================

proc block {} {
    return [ord::get_db_block]
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port that reaches a flop, back through buffers and clock gates.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port reaches [$inst getName]"
}

proc microns {dbu} {
    expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[block] getDbUnitsPerMicron])}
}

# =============================================================================
# Reports
# =============================================================================

proc report_stage {stage} {
    global flow_dir corner_names
    set setup_corner [expr {"ss" in $corner_names ? "ss" : [lindex $corner_names 0]}]
    set hold_corner [expr {"ff" in $corner_names ? "ff" : [lindex $corner_names 0]}]
    set summary [open $flow_dir/reports/$stage.summary w]
    puts $summary [format "%-16s %10.1f" setup_wns_$setup_corner [worst_slack -max -corner $setup_corner]]
    puts $summary [format "%-16s %10.1f" setup_tns_$setup_corner [total_negative_slack -max -corner $setup_corner]]
    puts $summary [format "%-16s %10.1f" hold_wns_$hold_corner [worst_slack -min -corner $hold_corner]]
    puts $summary [format "%-16s %10.1f" hold_tns_$hold_corner [total_negative_slack -min -corner $hold_corner]]
    close $summary

    report_design_area > $flow_dir/reports/$stage.area
    report_checks -path_delay max -corner $setup_corner -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew} > $flow_dir/reports/$stage.setup
    report_checks -path_delay max -corner $setup_corner -group_path_count 5000 -format end > $flow_dir/reports/$stage.ends
    report_checks -path_delay min -corner $hold_corner -group_path_count 10 > $flow_dir/reports/$stage.hold
    check_setup -verbose -unconstrained_endpoints > $flow_dir/reports/$stage.check_setup
}

# Cells that a repair placed beyond every spare cluster's reach (the corner
# strips beside the SRAMs, where the scan enable's hold buffers land) are moved
# towards the nearest cluster before legalization, so that a metal fix can
# reach every cell.
proc pull_into_reach {} {
    global spare_reach
    set centres [dict create]
    foreach inst [[block] getInsts] {
        if {![regexp {^spare_c(\d+)_} [$inst getName] -> number]} continue
        set box [$inst getBBox]
        dict lappend centres $number [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set clusters {}
    dict for {number points} $centres {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        lappend clusters [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    if {![llength $clusters]} { error "reach: no spare clusters" }

    set limit [dbu [expr {$spare_reach - 1.5}]]
    set moved 0
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best inf
        foreach cluster $clusters {
            lassign $cluster cluster_x cluster_y
            set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $cluster
            }
        }
        if {$best <= $limit} continue

        # The excess is taken off the shorter leg first, which keeps a cell in
        # its strip beside an SRAM rather than pushing it into the macro.
        lassign $nearest cluster_x cluster_y
        set excess [expr {$best - $limit}]
        if {abs($cluster_y - $y) <= abs($cluster_x - $x)} {
            set step_y [expr {min($excess, abs($cluster_y - $y))}]
            set step_x [expr {min($excess - $step_y, abs($cluster_x - $x))}]
        } else {
            set step_x [expr {min($excess, abs($cluster_x - $x))}]
            set step_y [expr {min($excess - $step_x, abs($cluster_y - $y))}]
        }
        set new_x [expr {round([$box xMin] + ($cluster_x > $x ? $step_x : -$step_x))}]
        set new_y [expr {round([$box yMin] + ($cluster_y > $y ? $step_y : -$step_y))}]
        $inst setLocation $new_x $new_y
        incr moved
    }
    puts "reach: $moved cells moved within [expr {$spare_reach - 1.5}] um of a spare cluster"
}

# A port that meets logic without a buffer between gets one. buffer_ports
# gives every port a buffer at placement, but a later repair may take it into
# a rebuilt cone (R8: res_ready, into an AND2 and an AND3).
proc buffer_bare_ports {} {
    set buffered 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|HB|INV)} [$master getName]]} { set bare 1 }
        }
        if {!$bare} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name port_buffer -net_name port_net
        incr buffered
    }
    puts "ports: $buffered ports buffered again"
}
