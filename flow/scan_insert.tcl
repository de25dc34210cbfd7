# -----------------------------------------------------------------------------
# scan_insert.tcl : swap flops for scan flops
# -----------------------------------------------------------------------------

proc is_flop {inst} {
    regexp {^DFF[HL]QNx[0-9]} [[$inst getMaster] getName]
}

proc single_input {inst} {
    regexp {^(INV|BUF|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Flops whose D pin the net reaches through buffers and inverters.
proc flops_behind {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[single_input $inst]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

# =============================================================================
# Synchronizers stay out of the chains
# =============================================================================

# Both stages of each reset synchronizer keep their plain flops, so that no
# chain can end on a first stage or feed it from another domain.
set synchronizer_flops {}
foreach port {core_rst_n cfg_rst_n} {
    set first [flops_behind [[[block] findBTerm $port] getNet]]
    if {[llength $first] != 1} {
        error "scan: $port reaches [llength $first] flops, expected one synchronizer stage"
    }
    set second [flops_behind [output_net [lindex $first 0]]]
    if {[llength $second] != 1} {
        error "scan: the first stage behind $port reaches [llength $second] flops, expected one"
    }
    lappend synchronizer_flops {*}$first {*}$second
}

# =============================================================================
# Swap
# =============================================================================

set scan_enable [[[block] findBTerm scan_en] getNet]
set db [ord::get_db]
set swapped 0
foreach inst [[block] getInsts] {
    if {![is_flop $inst] || $inst in $synchronizer_flops} continue
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavor
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [[$inst getMaster] getName]"
    }

    # The scan flop has two more pins, so it replaces the flop under its name.
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# =============================================================================
# Test enables of the clock gates
# =============================================================================

# Synthesis ties the test enable of the clock gates that it adds; the scan
# enable opens them in shift mode, as it does the RTL's own gates, so that
# every scan flop shifts on each clock.
set clock_gates 0
set joined 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr clock_gates
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] ne $scan_enable} {
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr joined
    }
}

global_connect

set channel [open $flow_dir/reports/scan_insert.txt w]
puts $channel "scan_flops $swapped"
puts $channel "clock_gates $clock_gates"
puts $channel "clock_gate_test_enables_joined $joined"
foreach inst $synchronizer_flops {
    puts $channel "unscanned [$inst getName]"
}
close $channel
puts "scan: $swapped flops swapped, [llength $synchronizer_flops] synchronizer flops kept"
puts "scan: $clock_gates clock gates, $joined test enables joined to scan_en"
