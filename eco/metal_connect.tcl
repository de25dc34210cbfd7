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
set opened [dict create]
set extended [dict create]
set survey 0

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

# A net that a pin leaves is opened, and a net that a pin joins is extended.
proc opened {net} {
    if {$net eq "NULL"} return
    dict set ::opened [$net getName] 1
    lappend ::touched_nets [$net getName]
}

proc extended {name} {
    dict set ::extended $name 1
    lappend ::touched_nets $name
}

# Spares and their tie nets are held from the repairs. A spare that a fix
# takes is released, and leaves its cluster's tie net before it is wired.
proc metal_take {name} {
    set inst [find_inst $name]
    if {![string match spare_c* $name]} { error "metal fix: $name is not a spare cell" }
    if {!$::survey} { $inst setDoNotTouch 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        opened $net
        if {$::survey} continue
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

proc metal_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal fix: no pin $pin on $name" }
    extended $net_name
    if {$::survey} return
    set net [find_or_create_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# An endpoint pin leaves its old net for the patch's output.
proc metal_rewire {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal fix: no pin $pin on $name" }
    opened [$iterm getNet]
    if {$::survey} {
        extended $net_name
        return
    }
    $iterm disconnect
    metal_connect $name $pin $net_name
}

proc metal_rewire_port {port net_name} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} { error "metal fix: no port $port" }
    opened [$bterm getNet]
    extended $net_name
    if {$::survey} return
    $bterm disconnect
    $bterm connect [find_or_create_net $net_name]
}

# =============================================================================
# Connections and global routes
# =============================================================================

set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# A survey of the plan finds the layout nets that only gain pins. Their wires
# are taken off the nets while the global router's session runs, because it
# removes the wires of every net whose pins change, and are put back after
# it, so that the router only adds the branches to the new pins.
set survey 1
source $::env(METAL_PLAN)
set survey 0

set kept {}
foreach name [dict keys $extended] {
    set net [[block] findNet $name]
    if {[dict exists $opened $name] || $net eq "NULL" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    lappend kept $name $wire
}

global_route -start_incremental
source $::env(METAL_PLAN)
global_route -end_incremental

foreach {name wire} $kept {
    $wire attach [[block] findNet $name]
}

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
set rerouted {}
foreach name $touched_nets {
    if {![dict exists $kept $name]} { lappend rerouted $name }
}
puts "metal fix: [llength $touched_nets] nets touched, [dict size $kept] keep their wires,\
    [destroy_wires $rerouted] wires removed"
write_names $eco_dir/touched_nets.txt $touched_nets
write_db $eco_dir/connect.odb
