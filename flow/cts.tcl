# -----------------------------------------------------------------------------
# cts.tcl : clock tree and timing repair after it
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts

proc is_clock_cell {inst} {
    regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Nets of the tree below a net, through the tree's buffers and inverters,
# that reach register clock pins.
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                set registers 1
            } elseif {[is_clock_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        if {$registers} { lappend leaves $current }
    }
    return $leaves
}

# =============================================================================
# Tree
# =============================================================================

# The SRAM clock pins leave their nets while the tree is built. Left on, they
# form a macro tree of their own that arrives far from the registers' tree.
set sram_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# The leaves are routed on the signal layers, whose resistance is far above
# that of M5, so they get small clusters and strong drivers to keep the clock
# pin slew within the kit's 60 ps at TT.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_roots \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_span \
    -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_slew

# Each SRAM clock pin gets a leaf buffer of its own, beside the driver of the
# nearest register leaf and fed by the same net, so that it arrives with that
# leaf. Hung on the leaf itself, three SRAM pins made one leaf 120 um long, and
# its registers' clock pins reached 74 ps at TT (layout R8).
set sram_buffer [[ord::get_db] findMaster $clock_leaf_buffer]
set sram_index 0
set sram_taps {}
set sram_plan {}
foreach entry $sram_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 0
    foreach leaf [leaf_nets $net] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        $iterm connect $net
        continue
    }

    set leaf_driver [[driver_of $best] getInst]
    set feed NULL
    foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
    }
    if {$feed eq "NULL"} { error "cts: leaf driver [$leaf_driver getName] has no input net" }

    # A far SRAM gets its buffer part of the way, so that neither wire
    # grows beyond the reach of one leaf.
    set buffer [odb::dbInst_create [block] $sram_buffer clkbuf_sram_${sram_index}]
    lassign [$leaf_driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set reach [dbu $sram_clock_reach]
    if {$distance > $reach} {
        set share [expr {double($distance - $reach) / $distance}]
        set x [expr {round($x + ($pin_x - $x) * $share)}]
        set y [expr {round($y + ($pin_y - $y) * $share)}]
    }
    $buffer setLocation $x $y
    $buffer setOrient [$leaf_driver getOrient]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create [block] clknet_sram_${sram_index}]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lappend sram_taps [list $iterm $buffer $best]
    puts "cts: [[$iterm getInst] getName] on clkbuf_sram_${sram_index}, beside [$leaf_driver getName]"
    incr sram_index
}

# =============================================================================
# SRAM clock arrival
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

proc sram_clock_lead {sram} {
    global sram_clock_leads
    foreach {pattern lead} $sram_clock_leads {
        if {[string match $pattern $sram]} { return $lead }
    }
    error "cts: no clock lead planned for $sram"
}

proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_arrival {leaf} {
    set arrivals {}
    foreach sink [$leaf getITerms] {
        if {![$sink isInputSignal]} continue
        if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
            lappend arrivals [late_arrival [iterm_name $sink]]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Nets of the branch above a net, through buffers alone, so that no SRAM
# leaves the clock gate that it shares with its unit.
proc branch_above {net} {
    set nets [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^BUF} [[$cell getMaster] getName]]} break
        set input NULL
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input $pin }
        }
        if {$input eq "NULL" || [driver_of [$input getNet]] eq "NULL"} break
        set net [$input getNet]
        lappend nets $net
    }
    return $nets
}

# The SRAM buffer is fed from the net a given number of stages up its leaf's
# branch, through as many buffers of its own, so that the SRAM clock passes
# as many cells as the registers of its leaf. The chain's buffers stand
# evenly between the upper net's driver and the SRAM buffer, so that no net
# of the trunk takes the whole distance: fed from the SRAM buffer's place,
# one trunk net grew beyond the wire length limit and took a wire buffer
# above 736 leaves (trial R11E).
proc feed_sram {index buffer branch steps} {
    global sram_step_buffer sram_chains
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    $input disconnect
    if {[dict exists $sram_chains $index]} {
        foreach {cell net} [dict get $sram_chains $index] {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    set chain {}
    set net [lindex $branch $steps]
    set start_x $x
    set start_y $y
    if {$steps > 0} {
        lassign [[[driver_of $net] getInst] getLocation] start_x start_y
    }
    for {set step 0} {$step < $steps} {incr step} {
        set cell [odb::dbInst_create [block] $sram_step_buffer clkbuf_sram_${index}_step$step]
        set share [expr {($step + 1.0) / ($steps + 1)}]
        $cell setLocation [expr {round($start_x + ($x - $start_x) * $share)}] \
            [expr {round($start_y + ($y - $start_y) * $share)}]
        $cell setPlacementStatus PLACED
        set out [odb::dbNet_create [block] clknet_sram_${index}_step$step]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        lappend chain $cell $out
        set net $out
    }
    dict set sram_chains $index $chain
    $input connect $net
}

# Each SRAM clock is moved up its leaf's branch by the number of stages that
# brings its lead over the leaf's registers at SS nearest the plan. A lead
# taken by fewer stages than the registers pass would leave the SRAM clock
# ahead of them in a simulation without delays, where the SRAM's output
# then changes before the registers that read it are clocked.
set sram_step_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set sram_chains [dict create]
foreach tap $sram_taps {
    lassign $tap iterm buffer leaf
    set sram [[$iterm getInst] getName]
    set lead [sram_clock_lead $sram]
    set index [lindex [split [$buffer getName] _] end]
    set branch [branch_above [[$buffer findITerm A] getNet]]

    set best_steps 0
    set best_error inf
    for {set steps 0} {$steps < [llength $branch] && $steps <= 6} {incr steps} {
        feed_sram $index $buffer $branch $steps
        estimate_parasitics -placement
        set reached [expr {[register_arrival $leaf] - [late_arrival $sram/clk]}]
        if {abs($reached - $lead) < $best_error} {
            set best_error [expr {abs($reached - $lead)}]
            set best_steps $steps
        }
        if {$reached > $lead} break
    }
    feed_sram $index $buffer $branch $best_steps
    lappend sram_plan [list $sram $lead $leaf $best_steps]
}

repair_clock_nets
estimate_parasitics -placement
foreach entry $sram_plan {
    lassign $entry sram lead leaf steps
    set pin_arrival [late_arrival $sram/clk]
    set leaf_arrival [register_arrival $leaf]
    puts [format "cts: %-32s lead %5.1f ps planned %5.1f ps, clock %6.1f ps, leaf registers %6.1f ps, %d stages up" \
        $sram [expr {$leaf_arrival - $pin_arrival}] $lead $pin_arrival $leaf_arrival $steps]
}

# =============================================================================
# Timing repair
# =============================================================================

source [file join [file dirname [info script]] scan_order.tcl]

estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
free_scan_enable

repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_design
repair_hold
detailed_placement
global_connect

estimate_parasitics -placement
save_stage cts cts.def
hold_scan_enable
report_stage cts
report_clock_skew > $flow_dir/reports/cts.skew
