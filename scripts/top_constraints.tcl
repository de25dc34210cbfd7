# -----------------------------------------------------------------------------
# top_constraints.tcl : top-level port budgets from the hand-off views
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set corner     $::env(CORNER)
set suffix     [dict get {ss SS ff FF} $corner]
set views_dir  $::env(TOP_MODEL_VIEWS)
set cell_libs  $::env(TOP_MODEL_LIBS)
set out_dir    $::env(TOP_MODEL_DIR)
set_thread_count $thread_count

# =============================================================================
# Hand-off constraints
# =============================================================================

# One command a line, continuations joined and comments dropped
# Each corner's constraints come from that corner's session of the views.
set views_sdc $views_dir/gse_func[expr {$corner eq "ss" ? "" : "_$corner"}].sdc
set handle [open $views_sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set commands {}
foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands $line
}

# The block is timed as the views were written, without port drivers.
file mkdir $out_dir
set block_sdc $out_dir/block_$corner.sdc
set handle [open $block_sdc w]
foreach command $commands {
    if {![string match set_driving_cell* $command]} {
        puts $handle $command
    }
}
close $handle

# =============================================================================
# Block at this corner
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach pattern [list SEQ_${vt}_${suffix}_nldm_220123.lib INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                          SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz AO_${vt}_${suffix}_nldm_211120.lib.gz \
                          OA_${vt}_${suffix}_nldm_211120.lib.gz] {
        set path $cell_libs/asap7sc7p5t_$pattern
        if {![file exists $path] && [file exists [file rootname $path]]} {
            set path [file rootname $path]
        }
        read_liberty -corner $corner $path
    }
}
foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}

read_verilog $views_dir/gse.v
link_design gse

# Timer options of the tool itself, as the views session sets them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
    if {[info commands hook_handoff] ne ""} {
        hook_handoff
    }
}

# Parasitics before constraints, as in the views session
read_spef $views_dir/gse_$corner.spef
read_sdc $block_sdc

puts [format "top_constraints %s block setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]

# =============================================================================
# Clock arrival at each reference register
# =============================================================================

# The rising edge at the pin, early and late, in ps
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "top_constraints: no rising clock arrival at $pin"
    }
    return [list $clock $early $late]
}

# Reference registers of the budgets
set arrivals {}
foreach command $commands {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin] && ![dict exists $arrivals $pin]} {
        dict set arrivals $pin [rise_arrival $pin]
        lassign [dict get $arrivals $pin] clock early late
        puts [format "top_constraints %s reference %s %s early %.2f late %.2f" $corner $clock $pin $early $late]
    }
}

# =============================================================================
# Top constraints
# =============================================================================

# The model's arcs count from the clock at the block's pin, so a budget
# against a reference register moves by that register's arrival. As in
# sign-off's timer, -max takes the late arrival and -min the early one.
proc top_delay {command} {
    global arrivals
    if {![string match "* -reference_pin *" $command]} {
        return $command
    }
    set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {![regexp $pattern $command -> name value middle pin rest]} {
        error "top_constraints: cannot read '$command'"
    }
    lassign [dict get $arrivals $pin] clock early late
    set arrival [expr {[string match "* -min *" " $middle "] ? $early : $late}]
    set shifted [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    return [format "%s %.3f %s %s" $name $shifted $middle $rest]
}

# A bound without clock latency counts from the capturing register's clock
# pin, while the model's setup arc has that register's early arrival taken
# off already. Each port's bound is shortened by that arrival.
proc top_bound {command} {
    if {![regexp {^set_max_delay -ignore_clock_latency -from (.*) ([-0-9.]+)$} $command -> from value] ||
        [regexp { -(to|through|rise|fall)} $from]} {
        error "top_constraints: cannot carry '$command' to the top"
    }
    set lines {}
    foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $from] {
        set name [string range $port 11 end-1]
        set path [lindex [find_timing_paths -path_delay max -from [get_ports $name]] 0]
        if {$path eq ""} {
            error "top_constraints: no path from $name under '$command'"
        }
        set pin [get_full_name [get_property $path endpoint_clock_pin]]
        lassign [rise_arrival $pin] clock early late
        lappend lines [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] %.3f" \
            $name [expr {$value - $early}]]
        puts [format "top_constraints %s bound %s at %s early %.2f" $::corner $name $pin $early]
    }
    return [join $lines \n]
}

# Clock inputs get no driver, as in the views, whose writer would count it
# into every arc. The data inputs keep theirs, as sign-off times them.
set clock_ports {}
foreach command $commands {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $command -> port]} {
        lappend clock_ports $port
    }
}

# Top SDC, with the arrivals it rests on
set top_sdc $out_dir/gse_top_$corner.sdc
set handle [open $top_sdc w]
puts $handle "# gse_top at $corner, from $views_sdc"
dict for {pin value} $arrivals {
    lassign $value clock early late
    puts $handle [format "# %s at %s: early %.3f late %.3f" $clock $pin $early $late]
}
foreach command $commands {
    set name [lindex [split $command] 0]
    switch -- $name {
        current_design {
            puts $handle "current_design gse_top"
        }
        set_input_delay -
        set_output_delay {
            puts $handle [top_delay $command]
        }
        set_max_delay {
            puts $handle [top_bound $command]
        }
        set_driving_cell {
            regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port
            if {$port ni $clock_ports} {
                puts $handle $command
            }
        }
        set_timing_derate {
            # The global derates stay for the port drivers, which stand for
            # the top's own cells and are derated in the block's sessions too.
            # Those that name library cells are the SRAMs' inside the block.
            if {![string match *get_lib_cells* $command]} {
                puts $handle $command
            }
        }
        set_clock_uncertainty {
            # The model's port arcs hold the block's clock uncertainty.
        }
        default {
            if {[regexp {get_(pins|cells|nets|lib_cells)} $command]} {
                error "top_constraints: '$command' names an object inside the block"
            }
            puts $handle $command
        }
    }
}

# Every arc of the model holds the block's derates, so the cell takes none of
# the top's. A library cell's derate wins over the global one.
foreach kind {-cell_delay -cell_check} {
    puts $handle "set_timing_derate -early 1.0 $kind \[get_lib_cells */gse\]"
    puts $handle "set_timing_derate -late 1.0 $kind \[get_lib_cells */gse\]"
}
close $handle
puts "top_constraints $corner wrote $top_sdc"

# =============================================================================
# Block behind its port drivers
# =============================================================================

# Sign-off times the inputs behind their drivers, and so does the top, so the
# block's input groups are read with them too. These see every input path,
# where sign-off's table shows a port only as an endpoint's worst start.
set drivers_sdc $out_dir/drivers_$corner.sdc
set handle [open $drivers_sdc w]
foreach command $commands {
    if {[string match set_driving_cell* $command]} {
        puts $handle $command
    }
}
close $handle
read_sdc $drivers_sdc

# Whole block, then its input groups
puts [format "top_constraints %s block with port drivers setup %.2f hold %.2f" $corner \
    [worst_slack -max] [worst_slack -min]]
set check [dict get {ss setup ff hold} $corner]
report_group_slack "top_constraints $corner block" $check [group_members] {input}
puts "top_constraints $corner done"
