# -----------------------------------------------------------------------------
# metal_connect.tcl : spare cell connections of a metal fix
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

open_eco_stage $::env(METAL_START)
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Connection commands of the plan
# =============================================================================

set touched_nets {}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "metal fix: no cell $name" }
    return $inst
}

proc find_or_create_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { lappend ::touched_nets [$net getName] }
}

# Spares and their tie nets are held from the repairs. A spare that a fix
# takes is released, and leaves its cluster's tie net before it is wired.
proc metal_take {name} {
    set inst [find_inst $name]
    if {![string match spare_c* $name]} { error "metal fix: $name is not a spare cell" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        touch $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

proc metal_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal fix: no pin $pin on $name" }
    set net [find_or_create_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

# An endpoint pin leaves its old net for the patch's output.
proc metal_rewire {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal fix: no pin $pin on $name" }
    touch [$iterm getNet]
    $iterm disconnect
    metal_connect $name $pin $net_name
}

proc metal_rewire_port {port net_name} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} { error "metal fix: no port $port" }
    touch [$bterm getNet]
    $bterm disconnect
    set net [find_or_create_net $net_name]
    $bterm connect $net
    touch $net
}

# =============================================================================
# Connections and global routes
# =============================================================================

set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

global_route -start_incremental
source $::env(METAL_PLAN)
global_route -end_incremental

# The fix may change wires only, so every cell keeps its master and place.
set cells_after 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        error "metal fix: cell $name was added, moved or resized"
    }
    incr cells_after
}
if {$cells_after != [dict size $cells_before]} { error "metal fix: a cell was removed" }

set touched_nets [lsort -unique $touched_nets]
puts "metal fix: [llength $touched_nets] nets touched, [destroy_wires $touched_nets] wires removed"
write_names $eco_dir/touched_nets.txt $touched_nets
write_db $eco_dir/connect.odb
