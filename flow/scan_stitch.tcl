# -----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by location
# -----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_of {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that drives nothing, with the cells that only drove it.
proc remove_dead_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        set driving 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set driving 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$driving} continue
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_dead_net $input }
    }
}

# =============================================================================
# Order
# =============================================================================

# The flops are ordered along horizontal bands, west to east and back, and
# the order is cut into chains that differ by one flop at most. The clk_cfg
# flops come last as one run, so that a single chain crosses between the two
# clock trees, once.
set scan_flops {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chain_count} {
    error "scan: $flop_count scan flops for $scan_chain_count chains"
}

set core [[block] getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($scan_chain_count)}]
set keyed {}
foreach inst $scan_flops {
    lassign [center_of $inst] x y
    set band [expr {min($scan_chain_count - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    set domain [expr {[clock_port_of $inst] eq "clk_core" ? 0 : 1}]
    lappend keyed [list $domain $band $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

# =============================================================================
# Stitch
# =============================================================================

set report [open $flow_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {($chain * $flop_count) / $scan_chain_count}]
    set last [expr {(($chain + 1) * $flop_count) / $scan_chain_count - 1}]
    set members [lrange $ordered $first $last]

    # Falling-edge flops shift after the rising-edge ones of their chain.
    set rising {}
    set falling {}
    foreach inst $members {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set members [concat $rising $falling]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_of $inst]
    }

    # scan_out is tied low until stitched. It moves to the chain, and the
    # tie logic that then drives nothing is removed.
    set out_port [[block] findBTerm scan_out\[$chain\]]
    set tied [$out_port getNet]
    $out_port connect $previous
    remove_dead_net $tied
    puts $report [format "chain %2d length %5d first %s last %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan: $flop_count flops in $scan_chain_count chains"
