# -----------------------------------------------------------------------------
# pins.tcl : south and north edge pin placement
# -----------------------------------------------------------------------------

# The south edge follows the pin table of the interface specification,
# section 7, west to east; that order awaits the router's interface
# definition. Every other port goes north, AXI4-Lite in the middle over the
# controller.
source $::env(SOUTH_PINS)

set all_ports {}
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend all_ports [$bterm getName]
}
foreach pin $south_pins {
    if {$pin ni $all_ports} {
        error "pins: south edge pin $pin is no port of gse"
    }
}

set north_middle {}
set north_west {}
set north_east {}
foreach port [lsort -dictionary $all_ports] {
    if {$port in $south_pins} continue
    switch -glob $port {
        s_axil_* - clk_* - *_rst_n { lappend north_middle $port }
        scan_in* - scan_en         { lappend north_west $port }
        default                    { lappend north_east $port }
    }
}

# =============================================================================
# Placement on tracks
# =============================================================================

# M5 and M7 tracks that no supply strap covers.
proc free_tracks {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set positions [$grid getGridX]
    set blocked {}
    foreach net [[block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                lappend blocked [list [expr {[$box xMin] - 200}] [expr {[$box xMax] + 200}]]
            }
        }
    }
    set free {}
    foreach x $positions {
        set clear 1
        foreach span $blocked {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend free $x }
    }
    return $free
}

# Spreads the pins evenly from x0 to x1, alternating layers, each on the first
# free track at its share of the edge and east of the pin before it.
proc place_edge {pins x0 x1 y} {
    global pin_layers pin_length
    set count [llength $pins]
    if {$count == 0} return
    set tracks [dict create]
    foreach layer $pin_layers {
        dict set tracks $layer [free_tracks $layer]
    }
    set step [expr {($x1 - $x0) / $count}]
    set index 0
    set previous -1
    foreach pin $pins {
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        set target [expr {max($previous + 1, [dbu [expr {$x0 + ($index + 0.5) * $step}]])}]
        set options [dict get $tracks $layer]
        set best [lsearch -sorted -integer -bisect $options $target]
        if {$best < 0 || [lindex $options $best] < $target} {
            incr best
        }
        if {$best >= [llength $options]} {
            error "pins: no free $layer track left for $pin"
        }
        set previous [lindex $options $best]
        set x [microns [lindex $options $best]]
        dict set tracks $layer [lreplace $options $best $best]
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size [list [microns $width] $pin_length] -force_to_die_boundary
        incr index
    }
}

set die [[block] getDieArea]
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

place_edge $south_pins [expr {$die_x0 + $edge_margin}] [expr {$die_x1 - $edge_margin}] 0.0

set north_width [expr {$die_x1 - $die_x0 - 2 * $edge_margin}]
set middle_x0 [expr {$die_x0 + $edge_margin + 0.45 * $north_width}]
set middle_x1 [expr {$die_x0 + $edge_margin + 0.65 * $north_width}]
place_edge $north_west [expr {$die_x0 + $edge_margin}] [expr {$middle_x0 - 1.0}] $die_y1
place_edge $north_middle $middle_x0 $middle_x1 $die_y1
place_edge $north_east [expr {$middle_x1 + 1.0}] [expr {$die_x1 - $edge_margin}] $die_y1
