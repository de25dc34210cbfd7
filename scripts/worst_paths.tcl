# -----------------------------------------------------------------------------
# worst_paths.tcl : worst setup or hold paths of a routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CORNER)
set corner_names [list $corner]
set corner_files [list $corner [dict get {ss SS ff FF} $corner]]
set_thread_count 4
read_libraries
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LAYOUT_SPEF)

# One line a path, start to end, for the run records
set check [dict get {ss max ff min} $corner]
set count $::env(PATH_COUNT)
foreach path [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "path %s %.1f %s %s" $check [expr {[get_property $path slack] * 1.0}] $start $end]
}
