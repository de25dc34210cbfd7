# -----------------------------------------------------------------------------
# metal_route.tcl : detailed routing of the nets of a metal fix
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_eco_stage $eco_dir/connect.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Wires of untouched nets held
# =============================================================================

# The router cleans the patches and short stubs of every net that it loads
# as routed, so one pass redraws some wire of thousands of nets that the fix
# never touched. Their wires are marked FIXED for the route, which the router
# leaves as drawn, and get their own wire type back before the database is
# saved. The fill stays as placed.
set touched [dict create]
foreach name [read_lines $eco_dir/touched_nets.txt] { dict set touched $name 1 }

set held [dict create]
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set held [$net getName] [list $net [$net getWireType]]
    $net setWireType FIXED
}
set held_count [dict size $held]

proc release {names} {
    set count 0
    foreach name $names {
        if {![dict exists $::held $name]} continue
        lassign [dict get $::held $name] net type
        $net setWireType $type
        dict unset ::held $name
        incr count
    }
    return $count
}

# Violations that the router left, as {type nets instances box} of each
# marker. A marker whose box can't be read stops the run.
proc read_markers {path} {
    if {![file exists $path]} { error "metal route: no report $path" }
    set handle [open $path]
    set markers {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            lappend markers [list $type {} {} {}]
        } elseif {[llength $markers] == 0 || [string trim $line] eq ""} {
            continue
        } elseif {[regexp {srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            set insts {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} { lappend nets [string map {\\ {}} $name] }
                if {[regexp {^inst:(.+)$} $source -> name]} { lappend insts [string map {\\ {}} $name] }
            }
            lset markers end 1 $nets
            lset markers end 2 $insts
        } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lset markers end 3 [list $x0 $y0 $x1 $y1]
        }
    }
    close $handle
    foreach marker $markers {
        if {[llength [lindex $marker 3]] != 4} { error "metal route: a [lindex $marker 0] marker without a box in $path" }
    }
    return $markers
}

proc route_pass {name} {
    global eco_dir bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $eco_dir/reports/route_${name}_drc.rpt -verbose 1
    return [read_markers $eco_dir/reports/route_${name}_drc.rpt]
}

# Held nets that a marker names, and those on the pins of cells within
# release_reach of a marker, are let go for the next pass.
proc nets_near {markers} {
    global release_reach
    set bin 10.0
    set boxes [dict create]
    set names {}
    foreach marker $markers {
        lassign $marker type nets insts box
        lappend names {*}$nets
        foreach name $insts {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
            }
        }
        lassign $box x0 y0 x1 y1
        for {set i [expr {int(floor(($x0 - $release_reach) / $bin))}]} {$i <= int(floor(($x1 + $release_reach) / $bin))} {incr i} {
            for {set j [expr {int(floor(($y0 - $release_reach) / $bin))}]} {$j <= int(floor(($y1 + $release_reach) / $bin))} {incr j} {
                dict lappend boxes $i,$j [list [expr {$x0 - $release_reach}] [expr {$y0 - $release_reach}] \
                    [expr {$x1 + $release_reach}] [expr {$y1 + $release_reach}]]
            }
        }
    }
    foreach inst [[block] getInsts] {
        set cell [$inst getBBox]
        set x0 [microns [$cell xMin]]
        set y0 [microns [$cell yMin]]
        set x1 [microns [$cell xMax]]
        set y1 [microns [$cell yMax]]
        set near 0
        for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin)) && !$near} {incr i} {
            for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin)) && !$near} {incr j} {
                if {![dict exists $boxes $i,$j]} continue
                foreach box [dict get $boxes $i,$j] {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
        }
    }
    return [lsort -unique $names]
}

# =============================================================================
# Routing passes
# =============================================================================

# Each pass that leaves violations lets more wire go: first the held nets
# around its markers, then all of them, as the fix was routed before.
set release_reach 5.0
set summary [list "nets touched [dict size $touched]" "nets held $held_count"]

set markers [route_pass held]
lappend summary "pass held: [llength $markers] violations"

if {[llength $markers] > 0} {
    set released [release [nets_near $markers]]
    set markers [route_pass near]
    lappend summary "pass near: $released nets released, [llength $markers] violations"
}

if {[llength $markers] > 0} {
    set released [release [dict keys $held]]
    set markers [route_pass free]
    lappend summary "pass free: $released nets released, [llength $markers] violations"
}

release [dict keys $held]

# =============================================================================
# Checks and database
# =============================================================================

detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/reports/route_drc.rpt -verbose 1
set left [llength [read_markers $eco_dir/reports/route_drc.rpt]]
lappend summary "violations left $left"
set handle [open $eco_dir/reports/route_passes.txt w]
puts $handle [join $summary "\n"]
close $handle
puts "metal route: [join $summary {, }]"
if {$left > 0} { error "metal route: $left violations left, see $eco_dir/reports/route_drc.rpt" }

check_antennas -report_file $eco_dir/reports/antenna.rpt
global_connect
check_placement

write_db $eco_dir/route.odb
