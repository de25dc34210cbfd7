# -----------------------------------------------------------------------------
# route.tcl : detailed routing of the changed nets and fill
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_eco_stage $eco_dir/repair.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Detailed routing
# =============================================================================

# Wires of untouched nets stay, and the router joins the changed nets to
# them along their global routes.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
# The kit's technology LEF has no antenna rules, so this check can only
# report, and no antenna repair follows it.
check_antennas -report_file $eco_dir/reports/antenna.rpt

# =============================================================================
# Fill
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement

write_db $eco_dir/route.odb

# =============================================================================
# Extracted timing
# =============================================================================

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/route.spef
read_spef $eco_dir/route.spef
report_stage eco_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/eco_routed.drv
