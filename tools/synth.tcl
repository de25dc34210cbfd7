# -----------------------------------------------------------------------------
# synth.tcl : flat synthesis of gse at the slow corner
# -----------------------------------------------------------------------------

set platform    $::env(PLATFORM_DIR)
set output      $::env(SYNTH_DIR)
set rtl_files   $::env(RTL_FILES)
set sdc_file    $::env(SDC_FUNC)
set thread_count $::env(THREADS)

# The kit-update ECO synthesizes with the updated cell views.
set lib_dir "$platform/lib/NLDM"
if {[info exists ::env(SYNTH_LIB_DIR)] && $::env(SYNTH_LIB_DIR) ne ""} {
    set lib_dir $::env(SYNTH_LIB_DIR)
}

set_thread_count $thread_count

# =============================================================================
# Libraries
# =============================================================================

# The first library sets the units (ps, fF), so the SRAM views come last.
set cell_groups {SEQ_*_SS_nldm_220123.lib INVBUF_*_SS_nldm_220122.lib.gz
                 SIMPLE_*_SS_nldm_211120.lib.gz AO_*_SS_nldm_211120.lib.gz
                 OA_*_SS_nldm_211120.lib.gz}
foreach vt $::env(SYNTH_VTS) {
    foreach group $cell_groups {
        read_liberty [glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]]
    }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so only flops with a scan
# twin are allowed here (the Q-output DFFHQx4 and DFFLQx4 have none).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Clock gating: registers that share a load enable take an integrated clock
# gate, the same cell as the RTL's own gates. Its test enable is tied off
# here and joined to scan_en with the scan flops after the floorplan.
set clock_gate_cell ICGx1_ASAP7_75t_R
unset_dont_use $clock_gate_cell
set_clock_gating -cells $clock_gate_cell -min_bits 4

# =============================================================================
# Design
# =============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top gse {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Build
# =============================================================================

synthesize -stages $output/stages
report_results > $output/results.txt
report_estimate -path_count 4 > $output/estimate.txt
report_cell_usage > $output/cell_usage.txt
report_checks -path_count 20 > $output/paths.txt
write_netlist $output/gse.v
