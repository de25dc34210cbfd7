# -----------------------------------------------------------------------------
# lib.tcl : shared procedures of the kit-update ECO
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib.tcl]

set eco_dir    $flow_dir
set frozen_dir $::env(FROZEN_DIR)
set kit_dir    $::env(ECO_KIT_DIR)

proc read_lines {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend lines $line }
    }
    close $handle
    return $lines
}

set banned_cells [read_lines $kit_dir/banned_cells.txt]

# =============================================================================
# Libraries of the updated kit
# =============================================================================

# The cell views come from the update, without the banned cells. The SRAM
# views are not part of it and stay the kit's.
proc read_eco_libraries {} {
    global platform kit_dir corner_names corner_files vt_tags sram_masters

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }

    define_corners {*}$corner_names
    foreach {corner suffix} $corner_files {
        foreach vt {RVT LVT SLVT} {
            foreach pattern [list SEQ_${vt}_${suffix}_nldm_220123.lib INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                                  SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz AO_${vt}_${suffix}_nldm_211120.lib.gz \
                                  OA_${vt}_${suffix}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $kit_dir/lib/asap7sc7p5t_$pattern
            }
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }
    }
}

proc read_eco_constraints {} {
    global kit_dir dont_use_cells banned_cells
    read_sdc $::env(SDC_FUNC)
    source $kit_dir/setRC.tcl
    set_dont_use $dont_use_cells
    foreach cell $banned_cells {
        set_dont_use [get_lib_cells -quiet */$cell]
    }
}

proc open_eco_stage {path} {
    global thread_count
    set_thread_count $thread_count
    read_eco_libraries
    read_db $path
    set ::clock_tree_built 1
    read_eco_constraints
}

# =============================================================================
# Nets and placement
# =============================================================================

proc write_names {path names} {
    set handle [open $path w]
    foreach name [lsort -unique $names] { puts $handle $name }
    close $handle
}

proc destroy_wires {net_names} {
    set count 0
    foreach name $net_names {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Every standard cell but those named is held in place, so that legalization
# moves only new and resized cells.
proc lock_cells_except {free_names} {
    set free [dict create]
    foreach name $free_names { dict set free $name 1 }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $free [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
