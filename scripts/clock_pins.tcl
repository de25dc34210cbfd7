# -----------------------------------------------------------------------------
# clock_pins.tcl : worst clock pin slews and clock gate spread
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib.tcl]

set_thread_count 4
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# Typical views, where sign-off judges clock pin slew
foreach vt {RVT LVT SLVT} {
    foreach pattern [list SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz \
                          SIMPLE_${vt}_TT_nldm_211120.lib.gz AO_${vt}_TT_nldm_211120.lib.gz \
                          OA_${vt}_TT_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$pattern
    }
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LAYOUT_SPEF)

# =============================================================================
# Clock pin slew
# =============================================================================

set rows {}
foreach pin [all_registers -clock_pins] {
    lappend rows [list [expr {[get_property $pin slew_max_rise] * 1.0}] $pin]
}
set rows [lsort -real -decreasing -index 0 $rows]
set count $::env(PIN_COUNT)
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slew pin
    set net [get_net -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    puts [format "pin %.1f %s %s %s %s" $slew [get_full_name $pin] [get_full_name $net] \
              [get_full_name $driver] $driver_cell]
}

# =============================================================================
# Clock gate spread
# =============================================================================

# Registers behind each gate, through the tree's buffers below it, and the
# longest distance (x plus y) from the gate to one of them. Synthesis names
# its gates clockgate$_N, the RTL's gates keep their unit's name.
foreach kind {synthesis rtl} {
    set gates($kind) 0
    set widest($kind) {0 -}
    set farthest($kind) {0 -}
}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set kind [expr {[string match clockgate* [$inst getName]] ? "synthesis" : "rtl"}]
    incr gates($kind)
    # Cells that the gate drives: the root of the tree below it, or registers
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict incr below($kind) [[[$iterm getInst] getMaster] getName]
        }
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set registers 0
    set reach 0
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
                continue
            }
            incr registers
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance > $reach} { set reach $distance }
        }
    }
    if {$registers > [lindex $widest($kind) 0]} { set widest($kind) [list $registers [$inst getName]] }
    if {$reach > [lindex $farthest($kind) 0]} { set farthest($kind) [list $reach [$inst getName]] }
}
foreach kind {synthesis rtl} {
    if {[info exists below($kind)]} {
        dict for {master count} $below($kind) {
            puts [format "below %s %s %d" $kind $master $count]
        }
    }
    puts [format "gates %s %d widest %d %s farthest %.1f %s" $kind $gates($kind) \
              {*}$widest($kind) [microns [lindex $farthest($kind) 0]] [lindex $farthest($kind) 1]]
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# Each SRAM clock pin's arrival at TT against the mean arrival at the register
# clock pins of its unit, through the same gate or none.
set unit_sum [dict create]
set unit_count [dict create]
foreach pin [all_registers -clock_pins] {
    set unit [lindex [split [get_full_name $pin] .] 0]
    dict incr unit_count $unit
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $unit_sum $unit]} { dict set unit_sum $unit 0.0 }
    dict set unit_sum $unit [expr {[dict get $unit_sum $unit] + $arrival}]
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set unit [lindex [split $name .] 0]
    set mean [expr {[dict get $unit_sum $unit] / [dict get $unit_count $unit]}]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "sram %s arrival %.1f unit registers %.1f lead %.1f slew %.1f" $name $arrival $mean \
              [expr {$mean - $arrival}] [get_property $pin slew_max_rise]]
}
