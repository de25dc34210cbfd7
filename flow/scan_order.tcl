# -----------------------------------------------------------------------------
# scan_order.tcl : scan chains reordered by clock leaf
# -----------------------------------------------------------------------------

proc is_repeater {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# The scan input or scan port that a net reaches through buffers alone, with
# the load on that net that leads there.
proc scan_successor {net} {
    set queue [list [list $net NULL]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current first
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm [expr {$first eq "NULL" ? $bterm : $first}]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set lead [expr {$first eq "NULL" ? $iterm : $first}]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm $lead]
            } elseif {[is_repeater $inst]} {
                set next [output_net_of $inst]
                if {$next ne "NULL"} { lappend queue [list $next $lead] }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan order: net [$net getName] reaches [llength $found] scan inputs or ports"
    }
    return [lindex $found 0]
}

# Buffers left driving nothing go, with the nets that fed only them.
proc remove_idle_buffers {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} return
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc leaf_of {inst} {
    [[$inst findITerm CLK] getNet] getName
}

# =============================================================================
# Chains as stitched
# =============================================================================

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set head_net [[[block] findBTerm scan_in\[$chain\]] getNet]
    lassign [scan_successor $head_net] kind target lead
    set head_net [$target getNet]
    set members {}
    while {$kind eq "flop"} {
        set inst [$target getInst]
        lappend members $inst
        lassign [scan_successor [[$inst findITerm QN] getNet]] kind target lead
    }
    lappend chains [list $chain $head_net $members $lead]
}

# =============================================================================
# Order by leaf
# =============================================================================

# The flops of one clock leaf follow each other in their chain, so that a
# shift crosses the tree's skew only between leaves. Leaves keep the chain's
# direction along its band, clk_cfg flops stay last, and falling-edge flops
# shift after the rising-edge ones. Each chain keeps its first and last flop,
# beside which the placement put the port buffers, so that no port buffer
# drives a far flop (trial R11B).
set crossings_before 0
set crossings_after 0
set idle_nets {}
set chain_orders {}
foreach entry $chains {
    lassign $entry chain head_net members tail_load
    set first_x [lindex [center_of [lindex $members 0]] 0]
    set last_x [lindex [center_of [lindex $members end]] 0]
    set direction [expr {$last_x >= $first_x ? 1 : -1}]

    set leaf_x [dict create]
    set previous_leaf ""
    foreach inst $members {
        set leaf [leaf_of $inst]
        dict lappend leaf_x $leaf [lindex [center_of $inst] 0]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_before }
        set previous_leaf $leaf
    }

    set keyed {}
    foreach inst [lrange $members 1 end-1] {
        set leaf [leaf_of $inst]
        set xs [dict get $leaf_x $leaf]
        set centre [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set falling [string match SDFL* [[$inst getMaster] getName]]
        set domain [expr {[clock_port_of $inst] eq "clk_core" ? 0 : 1}]
        lappend keyed [list $falling $domain [expr {$direction * $centre}] $leaf \
            [expr {$direction * [lindex [center_of $inst] 0]}] $inst]
    }
    set keyed [lsort -real -index 4 $keyed]
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered [concat [lindex $members 0] [lmap item $keyed {lindex $item 5}] [lindex $members end]]

    foreach inst $members {
        set iterm [$inst findITerm SI]
        lappend idle_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    lappend chain_orders [list $chain $ordered]
    set previous $head_net
    set previous_leaf ""
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [leaf_of $inst]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_after }
        set previous_leaf $leaf
    }

    # The load that carried the chain to scan_out, a port or its buffer,
    # moves to the new last flop.
    lappend idle_nets [[$tail_load getNet] getName]
    $tail_load disconnect
    $tail_load connect $previous
}
foreach name [lsort -unique $idle_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} { remove_idle_buffers $net }
}
puts "scan order: $crossings_before leaf crossings before, $crossings_after after"

# The stitch's chain report follows the new ends of each chain.
set report [open $flow_dir/reports/scan_chains.txt w]
foreach entry $chain_orders {
    lassign $entry chain ordered
    puts $report [format "chain %2d length %5d first %s last %s" $chain [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
close $report
