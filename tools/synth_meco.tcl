# -----------------------------------------------------------------------------
# synth_meco.tcl : synthesis of a metal fix's patched RTL
# -----------------------------------------------------------------------------
#
# The patched netlist keeps the clock gating of the frozen synthesis: each
# register that the frozen netlist holds without a synthesis clock gate gets
# none here (SYNTH_GATE_EXCEPT, one register name a line, written by
# scripts/gate_exceptions.py). Gating is decided by enable timing, which the
# updated cell views move, and a metal fix adds no clock gates; the proofs of
# the patched netlist pair the layout's registers behind their own gates.

set except_path $::env(SYNTH_GATE_EXCEPT)
set gate_except {}
set handle [open $except_path]
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
        lappend gate_except $name
    }
}
close $handle
if {[llength $gate_except] == 0} {
    error "synth_meco.tcl: no register names in $except_path"
}
puts "synth_meco.tcl: [llength $gate_except] registers kept without a synthesis clock gate"

rename set_clock_gating frozen_set_clock_gating
proc set_clock_gating {args} {
    frozen_set_clock_gating {*}$args -except $::gate_except
}

source tools/synth.tcl
