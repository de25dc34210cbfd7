# -----------------------------------------------------------------------------
# scan_enable_tree.tcl : fanout, depth and slew of the scan enable tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner $::env(CORNER)
set corner_names [list $corner]
set corner_files [list $corner [dict get {ss SS ff FF} $corner]]
set_thread_count 1
read_libraries
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LAYOUT_SPEF)

# =============================================================================
# Walk the tree
# =============================================================================

proc worst_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

set queue [list [list [get_nets scan_en] 0]]
set buffers 0
set sinks 0
set depth 0
set widest 0
set widest_net ""
set slowest 0
set slowest_pin ""
set latest 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $widest} {
        set widest [llength $loads]
        set widest_net [get_full_name $net]
    }
    foreach pin $loads {
        set slew [worst_slew $pin]
        if {$slew > $slowest} {
            set slowest $slew
            set slowest_pin [get_full_name $pin]
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            incr buffers
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}]]
        } else {
            incr sinks
            set depth [expr {max($depth, $level)}]
            set arrival [get_property $pin arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
        }
    }
}

puts [format "%-22s %s" corner $corner]
puts [format "%-22s %d" sinks $sinks]
puts [format "%-22s %d" buffers $buffers]
puts [format "%-22s %d" depth $depth]
puts [format "%-22s %d (%s)" largest_fanout $widest $widest_net]
puts [format "%-22s %.1f ps (%s)" worst_slew $slowest $slowest_pin]
puts [format "%-22s %.1f ps (input delay and clock latency included)" latest_arrival $latest]
