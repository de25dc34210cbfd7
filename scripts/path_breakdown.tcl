# -----------------------------------------------------------------------------
# path_breakdown.tcl : clock, cell and wire shares of listed paths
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

# One path a line of PATH_LIST: startpoint and endpoint pin
set check [dict get {ss max ff min} $corner]
set handle [open $::env(PATH_LIST)]
foreach line [split [read $handle] \n] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 2} continue
    lassign $fields start end
    puts "path $start $end"
    set start [string map {[ \\[ ] \\]} $start]
    set end [string map {[ \\[ ] \\]} $end]
    set from [get_cells -quiet $start]
    if {$from eq ""} { set from [get_ports $start] }
    report_checks -path_delay $check -from $from -to [get_pins $end] \
        -format full_clock_expanded -fields {input_pin} -digits 4
}
close $handle
