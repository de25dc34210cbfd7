# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing on M1 to M7
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route

# =============================================================================
# Global routing
# =============================================================================

global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

free_scan_enable
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pull_into_reach
buffer_bare_ports
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
hold_scan_enable
report_stage global_route

# =============================================================================
# Detailed routing and fill
# =============================================================================

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/reports/route_drc.rpt -verbose 0

# Nets whose wires broke a rule of the kit's deck, which the router does not
# know, are routed once more ahead of the fill. Each line of the list names
# the net, a window in um (x0 y0 x1 y1) around the marker and the marker. The
# net and every signal net with a pin on a cell in the window lose their
# wires, so that the router has room for new pin access there; clock nets
# keep theirs. The router's report of the second pass must be empty.
set reroute_nets {}
set listed [open [file join [file dirname [info script]] reroute_nets.txt]]
foreach line [split [read $listed] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    set name [lindex $line 0]
    if {[[block] findNet $name] eq "NULL"} { error "route: listed net $name is not in the design" }
    lappend reroute_nets $name
    lassign [lmap v [lrange $line 1 4] {dbu $v}] x0 y0 x1 y1
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            lappend reroute_nets [$net getName]
        }
    }
}
close $listed
set reroute_nets [lsort -unique $reroute_nets]
if {[llength $reroute_nets]} {
    foreach name $reroute_nets {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route: [llength $reroute_nets] nets routed again around the listed markers"
    set reroute_report $flow_dir/reports/reroute_drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reroute_report -verbose 0
    if {[file size $reroute_report] > 0} { error "route: the second pass left violations, see $reroute_report" }
    foreach name $reroute_nets {
        if {[[[block] findNet $name] getWire] eq "NULL"} { error "route: net $name was not routed again" }
    }
}

filler_placement $fill_cells
global_connect
check_placement

save_stage route route.def
