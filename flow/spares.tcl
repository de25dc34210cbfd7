# -----------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only fixes
# -----------------------------------------------------------------------------

set spare_report [open $flow_dir/reports/spares.txt w]
set core [[block] getCoreArea]
set site_dbu [dbu $site_width]

# =============================================================================
# Occupied spans of each row
# =============================================================================

# Fixed cells (taps, SRAMs) and placement blockages are kept clear. Cells
# that global placement left here are moved aside by legalization.
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_dbu [dbu $row_height]

proc occupy {y_min y_max x_min x_max} {
    global taken row_dbu
    for {set y [expr {$y_min - $y_min % $row_dbu}]} {$y < $y_max} {incr y $row_dbu} {
        dict lappend taken $y [list $x_min $x_max]
    }
}

set taken [dict create]
foreach inst [[block] getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

proc span_free {y x_min x_max} {
    global taken
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x_min < $high && $x_max > $low} { return 0 }
    }
    return 1
}

# =============================================================================
# Cluster sites
# =============================================================================

# A regular grid covers the whole core, and further clusters stand at the
# centres of the control units' registers, where late fixes are most likely.
set centres {}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend centres [list [expr {[$core xMin] + ($column + 0.5) * $core_width / $spare_columns}] \
                              [expr {[$core yMin] + ($row + 0.5) * $core_height / $spare_rows}] grid]
    }
}

# Lloyd's iterations from points spread along the list
proc cluster_centres {points count} {
    set total [llength $points]
    set seeds {}
    for {set index 0} {$index < $count} {incr index} {
        lappend seeds [lindex $points [expr {($index * $total) / $count}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $seeds $index] seed_x seed_y
                set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sum_x sum_y members
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
        }
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sum_x sum_y members
            if {$members} {
                lset seeds $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
            }
        }
    }
    return $seeds
}

set control_points [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $spare_units $unit]} continue
    dict lappend control_points $unit [center_of $inst]
}
dict for {unit count} $spare_units {
    if {![dict exists $control_points $unit]} { error "spares: no registers of $unit" }
    foreach seed [cluster_centres [dict get $control_points $unit] $count] {
        lappend centres [list {*}$seed $unit]
    }
}

# =============================================================================
# Placement
# =============================================================================

proc spare_master {name} {
    global spare_vt
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

# Cells go side by side from the row nearest the centre, skipping fixed cells
# and moving to the next row up or down when a row segment ends.
proc place_cluster {cluster x y kind} {
    global rows spare_set spare_tie site_dbu spare_report

    set masters {}
    foreach {name count high} $spare_set {
        for {set index 0} {$index < $count} {incr index} { lappend masters $name }
    }
    lappend masters $spare_tie
    set width 0
    foreach name $masters { incr width [[spare_master $name] getWidth] }

    set order [lsort -real -index 0 [lmap row $rows {
        lassign $row row_y row_x_min row_x_max
        set outside [expr {max(0, $row_x_min - $x, $x - $row_x_max)}]
        list [expr {abs($row_y - $y) + $outside}] {*}$row
    }]]

    set placed {}
    set remaining $masters
    foreach entry $order {
        if {![llength $remaining]} break
        lassign $entry distance row_y row_x_min row_x_max orient
        set start [expr {round($x - $width / 4.0)}]
        set start [expr {max($row_x_min, min($row_x_max - $width / 2, $start))}]
        set cursor [expr {$row_x_min + (($start - $row_x_min) / $site_dbu) * $site_dbu}]
        set row_width 0
        while {[llength $remaining] && $row_width < $width / 2 + $site_dbu} {
            set master [spare_master [lindex $remaining 0]]
            set end [expr {$cursor + [$master getWidth]}]
            if {$end > $row_x_max} break
            if {![span_free $row_y $cursor $end]} {
                incr cursor $site_dbu
                continue
            }
            lappend placed [list [lindex $remaining 0] $cursor $row_y $orient]
            occupy $row_y [expr {$row_y + 1}] $cursor $end
            incr row_width [$master getWidth]
            set cursor $end
            set remaining [lrange $remaining 1 end]
        }
    }
    if {[llength $remaining]} { error "spares: cluster $cluster has no room for $remaining" }

    # Names carry the cluster and the function, so a fix can find them. The
    # last cell is the tie-low cell that holds every spare input low.
    set tie_net [odb::dbNet_create [block] [format "spare_c%02d_tie_net" $cluster]]
    set numbers [dict create]
    set instances {}
    foreach cell $placed {
        lassign $cell name cell_x cell_y orient
        if {[llength $instances] == [llength $placed] - 1} {
            set label [format "spare_c%02d_tie" $cluster]
        } else {
            dict incr numbers $name
            set label [format "spare_c%02d_%s_%d" $cluster [string tolower $name] [dict get $numbers $name]]
        }
        set inst [odb::dbInst_create [block] [spare_master $name] $label]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        lappend instances $inst
    }

    [[lindex $instances end] findITerm L] connect $tie_net
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    puts $spare_report [format "cluster %2d %-10s centre %8.2f %8.2f cells %2d" $cluster $kind \
        [microns $x] [microns $y] [llength $instances]]
    return [expr {[llength $instances] - 1}]
}

set spare_total 0
set cluster 0
foreach centre $centres {
    lassign $centre x y kind
    incr spare_total [place_cluster $cluster [expr {round($x)}] [expr {round($y)}] $kind]
    incr cluster
}
puts $spare_report "spares $spare_total cells and $cluster tie cells in $cluster clusters"
close $spare_report
puts "spares: $spare_total cells in $cluster clusters"
