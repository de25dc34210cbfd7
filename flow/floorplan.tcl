# -----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, SRAM placement and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

set_thread_count $thread_count
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design gse
read_constraints

# =============================================================================
# Outline from the synthesized area
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was sized at the freeze to hold cells and SRAMs at the starting
# utilization, as a 2:1 rectangle. It stays fixed since then, so a later RTL
# change moves the utilization, which the layout check holds near the target.
set site_count  $core_sites
set row_count   $core_rows
set core_width  [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]

initialize_floorplan -site $site_name -rows $row_count -sites $site_count -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set channel [open $flow_dir/reports/floorplan_area.txt w]
puts $channel [format "%-16s %10.1f" cell_area_um2 $cell_area]
puts $channel [format "%-16s %10.1f" macro_area_um2 $macro_area]
puts $channel [format "%-16s %10.3f" core_width_um $core_width]
puts $channel [format "%-16s %10.3f" core_height_um $core_height]
puts $channel [format "%-16s %10.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

# =============================================================================
# SRAM placement
# =============================================================================

# Puts a row of SRAMs side by side from x, each with its orientation and the
# gap that follows it. Pins are on the left edge in R0, on the right in MY.
proc place_row {x y entries} {
    foreach {inst orientation gap} $entries {
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + [microns [$master getWidth]] + $gap}]
    }
    return $x
}

# SRAM pins sit on M4 tracks, so a north row drops to the track grid below
# the core edge.
proc north_row_y {inst} {
    global core_y1
    set pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    set height [microns [[$inst getMaster] getHeight]]
    expr {floor(($core_y1 - $height) / $pitch + 1e-9) * $pitch}
}

proc row_width {entries} {
    set width 0.0
    foreach {inst orientation gap} $entries {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]] + $gap}]
    }
    return $width
}

proc expect_count {list count role} {
    if {[llength $list] != $count} {
        error "floorplan: found [llength $list] $role SRAMs, expected $count"
    }
}

set query    [macros_of fakeram7_64x256 *u_query*]
set heap     [macros_of fakeram7_64x256 *u_heap*]
set staging  [macros_of fakeram_256x128 *u_staging*]
set nbr_list [macros_of fakeram_256x64  *u_nbr_list*]
set visited  [macros_of fakeram_256x64  *u_visited*]
expect_count $query    1 "query buffer"
expect_count $heap     4 "heap level"
expect_count $staging  4 "vector staging"
expect_count $nbr_list 1 "neighbor list"
expect_count $visited  4 "visited table"

proc half_of {insts pattern} {
    set found {}
    foreach inst $insts {
        if {[regexp -nocase $pattern [$inst getName]]} { lappend found $inst }
    }
    expect_count $found 2 "staging $pattern"
    return $found
}
set staging_low  [half_of $staging {lo(w)?[^a-z]|lo(w)?$}]
set staging_high [half_of $staging {hi(gh)?[^a-z]|hi(gh)?$}]

# Heap levels 4 to 7 in a row flush with the north edge, in pairs whose pins
# face a shared channel for the heap logic below.
set heap_y [north_row_y [lindex $heap 0]]
set heap_end [place_row [expr {$core_x0 + 2 * $macro_halo}] $heap_y [list \
    [lindex $heap 0] MY $heap_channel \
    [lindex $heap 1] R0 $back_to_back \
    [lindex $heap 2] MY $heap_channel \
    [lindex $heap 3] R0 0]]

# Neighbor list and visited banks flush with the north-east corner. The list
# faces the controller to its west, and the banks face channels in pairs.
set fetch_entries [list \
    [lindex $nbr_list 0] R0 $back_to_back \
    [lindex $visited 0] MY $fetch_channel \
    [lindex $visited 1] R0 $back_to_back \
    [lindex $visited 2] MY $fetch_channel \
    [lindex $visited 3] R0 0]
set fetch_y [north_row_y [lindex $visited 0]]
set fetch_start [expr {$core_x1 - [row_width $fetch_entries]}]
place_row $fetch_start $fetch_y $fetch_entries

# Staging SRAMs stand over the response pins. The low halves face array 0 to
# the west and the high halves face array 1 to the east.
source $::env(SOUTH_PINS)
set response_bits [lsearch -all -glob $south_pins mem_rsp_*]
set pin_span [expr {$core_x1 - $core_x0 - 2 * $edge_margin}]
set response_middle [expr {$core_x0 + $edge_margin + $pin_span * \
    ([lindex $response_bits 0] + [lindex $response_bits end]) / 2.0 / [llength $south_pins]}]
set staging_entries [list \
    [lindex $staging_low 0] R0 $staging_channel \
    [lindex $staging_low 1] R0 $back_to_back \
    [lindex $staging_high 0] MY $staging_channel \
    [lindex $staging_high 1] MY 0]
set staging_x [expr {$response_middle - [row_width $staging_entries] / 2.0}]
place_row $staging_x [expr {$core_y0 + $south_band}] $staging_entries

# The query buffer sits between the arrays, flush with the north edge in the
# gap that the heap and fetch rows leave, with its pins towards the query port.
set query_width [microns [[[lindex $query 0] getMaster] getWidth]]
set gap_x0 [expr {$heap_end + 2 * $macro_halo}]
set gap_x1 [expr {$fetch_start - 2 * $macro_halo}]
if {$gap_x1 - $gap_x0 < $query_width} {
    error "floorplan: the north gap of [expr {$gap_x1 - $gap_x0}] um cannot hold the query buffer"
}
place_row [expr {($gap_x0 + $gap_x1 - $query_width) / 2.0}] [north_row_y [lindex $query 0]] \
    [list [lindex $query 0] R0 0]

# =============================================================================
# Rows and taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
source [file join [file dirname [info script]] powergrid.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_insert.tcl]

save_stage floorplan floorplan.def
