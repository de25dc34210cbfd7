# -----------------------------------------------------------------------------
# top_model.tcl : port slack of gse as a library cell
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] port_groups.tcl]

set corner     $::env(CORNER)
set suffix     [dict get {ss SS ff FF} $corner]
set views_dir  $::env(TOP_MODEL_VIEWS)
set cell_libs  $::env(TOP_MODEL_LIBS)
set out_dir    $::env(TOP_MODEL_DIR)
set model      [expr {[info exists ::env(TOP_MODEL_LIB)] ? $::env(TOP_MODEL_LIB) : "$views_dir/gse_$corner.lib"}]
set_thread_count $thread_count

# =============================================================================
# Libraries and top
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $views_dir/gse.lef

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
read_liberty -corner $corner $model

read_verilog $out_dir/gse_top.v
link_design gse_top

read_sdc $out_dir/gse_top_$corner.sdc

# =============================================================================
# Ports
# =============================================================================

# The abstract, the model and the top must hold the same signal pins.
set model_pins {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */gse]] {
    dict set model_pins [get_name $pin] 1
}
set top_ports {}
foreach port [get_ports *] {
    dict set top_ports [get_full_name $port] 1
}
set abstract_pins {}
foreach term [[[ord::get_db] findMaster gse] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    dict set abstract_pins $name 1
    if {![dict exists $model_pins $name]} {
        puts "top_model $corner abstract_pin $name missing from the model"
    } elseif {![dict exists $top_ports $name]} {
        puts "top_model $corner abstract_pin $name missing from the top"
    }
}
foreach name [dict keys $model_pins] {
    if {![dict exists $abstract_pins $name]} {
        puts "top_model $corner model_pin $name missing from the abstract"
    }
}

set members [group_members]
dict for {key ports} $members {
    lassign $key group direction
    foreach port $ports {
        puts "top_model $corner port [get_full_name $port] $direction $group"
    }
}

# =============================================================================
# Worst slack of each group
# =============================================================================

# Setup at the slow corner and hold at the fast one
set check [dict get {ss setup ff hold} $corner]
report_group_slack "top_model $corner" $check $members {input output}

puts [format "top_model %s worst setup %.2f hold %.2f" $corner [worst_slack -max] [worst_slack -min]]
puts "top_model $corner done"
