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

global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose \
    -guide_file $flow_dir/reports/global_route.guide

estimate_parasitics -global_routing
# The port budgets count from the register clock pin that the constraints
# pick at the mean clock arrival. Picked before any wire was estimated, that
# pin stood 37 ps after the mean on the global routes, so that the inputs'
# hold read that much better (trial R11A). The constraints are read again on
# the wires that the repairs use.
read_sdc $::env(SDC_FUNC)
free_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_hold

# The hold cells are weak drivers. In trial R11F an HB1xp67 that drove a
# heap SRAM pin 60 um away reached 420 ps of slew at SS, against the kit's
# 320 ps, so the design rules are repaired once more after the hold cells,
# and hold after that repair.
pull_into_reach
repair_design
repair_hold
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

filler_placement $fill_cells
global_connect
check_placement

save_stage route route.def
