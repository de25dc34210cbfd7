# -----------------------------------------------------------------------------
# repair.tcl : timing and electrical repair under the updated kit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_eco_stage $eco_dir/replace.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers

# Master and origin of every cell before the repairs
proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $states
}

# Cells that are new or whose master or origin differ from the states given
proc changed_cells {before} {
    set changed {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

# Pins of every signal net, to find the nets whose pins the repairs changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set members {}
        foreach iterm [$net getITerms] {
            lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc legalize_cells {names} {
    set locked [lock_cells_except $names]
    detailed_placement
    unlock_cells $locked
}

proc nets_of_cells {names} {
    set nets {}
    foreach name $names {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
    }
    return $nets
}

proc report_round {stage} {
    global eco_dir
    estimate_parasitics -global_routing
    hold_scan_enable
    report_stage $stage
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/$stage.drv
    set slacks [list [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
    free_scan_enable
    return $slacks
}

# =============================================================================
# Replacement cells
# =============================================================================

set replacement_cells {}
foreach line [read_lines $eco_dir/replaced.txt] {
    foreach {name master} [lrange $line 2 end] { lappend replacement_cells $name }
}

global_route -start_incremental
legalize_cells $replacement_cells
set dirty_nets [read_lines $eco_dir/touched_nets.txt]
destroy_wires $dirty_nets
global_route -end_incremental

# The port budgets' reference pin is picked on the wires that the repairs use.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
free_scan_enable
report_round eco_replaced

# =============================================================================
# Repair under the scaled capacitance
# =============================================================================

set setup_repair_options {}
set hold_repair_options {}
run_hook eco_repair

set repair_states [cell_states]
set repair_pins [net_pins]

set round 0
while {$round < 3} {
    incr round
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
    repair_hold {*}$hold_repair_options

    # Only cells that the repairs added or resized take new places.
    legalize_cells [changed_cells $repair_states]
    global_connect
    global_route -end_incremental
    lassign [report_round eco_round$round] setup_slack hold_slack
    if {$setup_slack >= 0 && $hold_slack >= 0} break
}

# =============================================================================
# Clock leaves
# =============================================================================

# The raised capacitance slows the clock pins of the longest leaf nets, which
# sign-off holds to 60 ps at TT. In run X2 one leaf read 60.3 ps at TT and
# 135 ps at SS on the global routes, and the next 93 ps at SS, so a leaf
# above 100 ps there gets the next stronger buffer of the same Vt.
set clock_leaf_slew_ss 100.0
set strong_leaf_buffers {BUFx12f BUFx16f BUFx16f BUFx24}

estimate_parasitics -global_routing
set stronger_leaves {}
foreach net [get_nets clknet_leaf_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $clock_leaf_slew_ss} continue
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set master [get_property $driver ref_name]
    set stronger [string map $strong_leaf_buffers $master]
    if {$stronger eq $master} continue
    puts [format "clock leaf %s %.1f ps at SS: %s to %s" [get_full_name $net] $worst $master $stronger]
    replace_cell $driver $stronger
    lappend stronger_leaves [get_full_name $driver]
}
if {[llength $stronger_leaves]} {
    global_route -start_incremental
    legalize_cells $stronger_leaves
    global_route -end_incremental
}

# =============================================================================
# Nets for the router
# =============================================================================

# Nets whose pins changed, or that reach a cell that was resized or moved,
# lose their wires and are routed again.
set repaired_cells [changed_cells $repair_states]
lappend dirty_nets {*}[nets_of_cells $repaired_cells]
dict for {name members} [net_pins] {
    if {![dict exists $repair_pins $name] || [dict get $repair_pins $name] ne $members} {
        lappend dirty_nets $name
    }
}
# Nets whose frozen wires broke a rule at sign-off are routed again too.
foreach line [read_lines [file join [file dirname [info script]] reroute_nets.txt]] {
    lappend dirty_nets [lindex $line 0]
}
set dirty_nets [lsort -unique $dirty_nets]
puts "repairs changed [llength $repaired_cells] cells, [llength $dirty_nets] nets to route"
write_names $eco_dir/dirty_nets.txt $dirty_nets
destroy_wires $dirty_nets

write_db $eco_dir/repair.odb
