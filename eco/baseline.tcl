# -----------------------------------------------------------------------------
# baseline.tcl : frozen layout timed before and after the update
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

# The frozen cells keep the old views here, banned ones included, so that
# the two reports differ only by the wire capacitance.
set_thread_count $thread_count
read_libraries
read_db $frozen_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# =============================================================================
# Kit's extraction rules
# =============================================================================

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/baseline_frozen.spef
read_spef $eco_dir/baseline_frozen.spef
report_stage baseline_frozen
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/baseline_frozen.drv

# =============================================================================
# Scaled extraction rules
# =============================================================================

source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/baseline_scaled.spef
read_spef $eco_dir/baseline_scaled.spef
report_stage baseline_scaled
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/baseline_scaled.drv
