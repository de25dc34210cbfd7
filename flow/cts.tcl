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
    puts "cts: [[$iterm getInst] getName] on clkbuf_sram_${sram_index}, beside [$leaf_driver getName]"
    incr sram_index
}
repair_clock_nets

# =============================================================================
# Timing repair
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
free_scan_enable
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

estimate_parasitics -placement
save_stage cts cts.def
hold_scan_enable
report_stage cts
report_clock_skew > $flow_dir/reports/cts.skew
