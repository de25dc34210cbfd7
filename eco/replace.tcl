# -----------------------------------------------------------------------------
# replace.tcl : banned cells replaced by allowed ones
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lib.tcl]

# The frozen layout is read with the update's views, so that the banned
# cells are seen by name and no new cell is chosen from them.
set_thread_count $thread_count
read_eco_libraries
read_db $frozen_dir/route.odb

# =============================================================================
# Templates
# =============================================================================

# A banned master that has an allowed twin of the same footprint and pin
# shapes takes it in place, and its wires stay as they are.
set twins {
    INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_L
}

# Other banned masters are split into two allowed cells of the same Vt. Each
# pin map names the old cell's pin whose net it takes, or n for the net
# between the two cells.
set templates {
    AOI211x1 {
        {and AND2x2 {A A1 B A2 Y n}}
        {nor NOR3x1 {A n B B C C Y Y}}
    }
    AOI221x1 {
        {ao  AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y n}}
        {nor NOR2x1 {A n B C Y Y}}
    }
}

set db [ord::get_db]
proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "master $name not found" }
    return $found
}

# =============================================================================
# Replacement
# =============================================================================

set touched_nets {}
set replaced {}
set swapped {}
set missing {}

foreach inst [[block] getInsts] {
    set old_master [[$inst getMaster] getName]
    if {$old_master ni $banned_cells} continue
    set name [$inst getName]

    if {[dict exists $twins $old_master]} {
        $inst swapMaster [master [dict get $twins $old_master]]
        lappend swapped "$name $old_master [dict get $twins $old_master]"
        continue
    }

    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $old_master -> family vt] || ![dict exists $templates $family]} {
        lappend missing "$name $old_master"
        continue
    }

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
            lappend touched_nets [$net getName]
        }
    }
    set inner [odb::dbNet_create [block] eco_${name}_n]
    dict set nets n $inner
    lappend touched_nets [$inner getName]

    # The first cell takes the old origin and the second abuts it on the
    # right. Overlaps are legalized in the repair stage.
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set added {}
    foreach cell [dict get $templates $family] {
        lassign $cell suffix base pins
        set new_master [master ${base}_ASAP7_75t_$vt]
        set new [odb::dbInst_create [block] $new_master eco_${name}_$suffix]
        $new setOrient $orient
        $new setOrigin $x $y
        $new setPlacementStatus PLACED
        foreach {pin from} $pins {
            if {[dict exists $nets $from]} {
                [$new findITerm $pin] connect [dict get $nets $from]
            }
        }
        set x [expr {$x + [$new_master getWidth]}]
        lappend added "[$new getName] [$new_master getName]"
    }
    odb::dbInst_destroy $inst
    lappend replaced "$name $old_master [join $added { }]"
}

# =============================================================================
# Results
# =============================================================================

if {[llength $missing]} {
    puts "ERROR: [llength $missing] banned instances have no template: [lrange $missing 0 9]"
    exit 1
}

write_names $eco_dir/touched_nets.txt $touched_nets
write_names $eco_dir/replaced.txt $replaced
write_names $eco_dir/swapped.txt $swapped
puts "replaced [llength $replaced] banned instances by templates, swapped [llength $swapped] in place"
puts "touched [llength [lsort -unique $touched_nets]] nets"

write_db $eco_dir/replace.odb
