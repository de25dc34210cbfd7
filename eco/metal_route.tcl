# -----------------------------------------------------------------------------
# metal_route.tcl : detailed routing of the nets of a metal fix
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_eco_stage $eco_dir/connect.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wires of untouched nets stay, and the fill stays as placed, so only the
# metal and via layers change.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/reports/antenna.rpt
global_connect
check_placement

write_db $eco_dir/route.odb
