# -----------------------------------------------------------------------------
# finish.tcl : ECO hand-off views at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

# One session a corner, so that no view takes another corner's delays
set corner $::env(CORNER)
set corner_names [list $corner]
set corner_files [list $corner [dict get {ss SS ff FF tt TT} $corner]]
set_thread_count $thread_count
read_eco_libraries
read_db $eco_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
source $kit_dir/setRC.tcl

set final_dir $eco_dir/final
file mkdir $final_dir
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/gse_$corner.spef
read_spef $final_dir/gse_$corner.spef
report_stage final_$corner

# The views take the constraints without driving cells, so that no arc of
# the timing model carries the delay of a port's driver.
set scripts_dir [file join [file dirname [info script]] .. scripts]
source $scripts_dir/model_derates.tcl
file mkdir $final_dir/work
set writer_model $final_dir/work/gse_${corner}_writer.lib
write_timing_model -library_name gse_$corner $writer_model
set figures [model_uncertainty_lines]
lappend figures {*}[model_delay_lines derated]

if {$corner eq "ss"} {
    write_def $final_dir/gse.def
    write_verilog $final_dir/gse.v
    write_abstract_lef $final_dir/gse.lef
    write_sdc $final_dir/gse.sdc
}

# The writer leaves the derates and clock uncertainty out of some arcs, and
# the post-step puts in the session's own, as in the hand-off views. The
# delays without derates are timed last, once the constraints are written
# with their derates, since reading the constraints again after the wires
# could choose other reference pins.
unset_timing_derate
lappend figures {*}[model_delay_lines plain]
set figures_file $final_dir/work/gse_${corner}_figures.txt
write_model_figures $figures_file $corner $figures
exec python3 $scripts_dir/model_derates.py $writer_model $figures_file $final_dir/gse_$corner.lib >@ stdout
