# -----------------------------------------------------------------------------
# handoff.tcl : block views for the top level at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set corner     $::env(CORNER)
set suffix     [dict get {ss SS ff FF} $corner]
set cell_libs  $::env(HANDOFF_LIBS)
set views_dir  $::env(HANDOFF_DIR)
set_thread_count $thread_count

# =============================================================================
# Libraries
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# The cell views may come from an updated copy of the kit, which can hold
# them uncompressed, so either name is taken. A missing view stops the run.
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

# =============================================================================
# Layout and parasitics
# =============================================================================

# The wires are extracted in OpenROAD from the DEF, as sign-off extracts them.
# With the same rules the router's own extraction read more capacitance and
# left the slow corner up to 19 ps short of sign-off on the same paths.
if {[info exists ::env(EXTRACT_SPEF)]} {
    read_def $::env(HANDOFF_DEF)
    source $::env(HANDOFF_LAYER_RC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(EXTRACT_SPEF)
    exit
}

read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_LAYER_RC)

# A cell that the libraries lack, such as one the kit update banned, would
# leave its arcs out of the model without an error, so the run stops on it.
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        dict incr untimed [$master getName]
    }
}
if {[dict size $untimed]} {
    dict for {name count} $untimed {
        puts "handoff: no timing view for $name ($count instances)"
    }
    error "handoff: [dict size $untimed] masters without a timing view"
}

# Timer options of the tool itself
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
    if {[info commands hook_handoff] ne ""} {
        hook_handoff
    }
}

# A mode's constraints are written with every port budget worked out on the
# built tree, so that the top level reads numbers and needs no helper script.
# Each corner writes its own: a budget refers to the register nearest the
# mean clock arrival, which differs between the corners, as in sign-off's
# session of each corner (gse_MODE.sdc slow, gse_MODE_ff.sdc fast).
if {[info exists ::env(SDC_MODE)]} {
    read_spef $views_dir/gse_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_SOURCE)
    write_sdc -digits 3 $views_dir/gse_$::env(SDC_MODE)[expr {$corner eq "ss" ? "" : "_$corner"}].sdc
    exit
}

# The extracted wires are read before the constraints, so that timing
# and the port budgets, which refer to the clock tree's arrival, see them.
file mkdir $views_dir/work
file copy -force $::env(HANDOFF_SPEF) $views_dir/gse_$corner.spef
read_spef $views_dir/gse_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "handoff %s setup %.1f ps hold %.1f ps" $corner $setup_slack $hold_slack]

# =============================================================================
# Timing model, netlist and abstract
# =============================================================================

set scripts_dir [file join [file dirname [info script]] .. scripts]
source $scripts_dir/model_derates.tcl

# The model writer leaves the derates out of the clock-to-output and clock
# tree arcs, and the clock uncertainty out of every port arc. The session
# times those delays once more without derates, and the post-step puts the
# ratio and the uncertainty into each arc. Reading the constraints again
# sets the derates back, which the unchanged slack confirms.
set writer_model $views_dir/work/gse_${corner}_writer.lib
set figures_file $views_dir/work/gse_${corner}_figures.txt
write_timing_model -library_name gse_$corner $writer_model

set figures [model_uncertainty_lines]
lappend figures {*}[model_delay_lines derated]
unset_timing_derate
lappend figures {*}[model_delay_lines plain]
read_sdc $::env(SDC_VIEWS)
if {[worst_slack -max] != $setup_slack || [worst_slack -min] != $hold_slack} {
    error "handoff: the constraints read again give another slack"
}
write_model_figures $figures_file $corner $figures

exec python3 $scripts_dir/model_derates.py $writer_model $figures_file $views_dir/gse_$corner.lib >@ stdout

if {$corner eq "ss"} {
    write_verilog $views_dir/gse.v
    write_abstract_lef $views_dir/gse.lef
}

# =============================================================================
# Slack as sign-off reads it
# =============================================================================

# Sign-off times the inputs behind their driving cells, which the models leave
# out, so the slack is read once more with the drivers after the views.
read_sdc $::env(SDC_DRIVERS)
puts [format "handoff %s with port drivers setup %.1f ps hold %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min]]
