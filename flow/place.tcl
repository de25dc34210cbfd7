# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and legalization
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

free_scan_enable

# =============================================================================
# Global placement
# =============================================================================

# The placer weights nets by timing but changes no cell. Its own buffering
# at the overflow of a rough placement kept 7,800 buffers in layout R10,
# which the repairs after placement do with 5,000 fewer (trials T5 and T6).
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

source [file join [file dirname [info script]] scan_stitch.tcl]

# Every port that switches gets a buffer of its own, the stitched scan ports
# too, so that no port drives or loads logic straight.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
source [file join [file dirname [info script]] spares.tcl]

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
set_max_fanout $scan_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect

estimate_parasitics -placement
save_stage place placed.def
write_verilog $flow_dir/place.v

hold_scan_enable
report_stage place
source [file join [file dirname [info script]] checks.tcl]
