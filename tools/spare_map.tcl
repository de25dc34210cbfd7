# -----------------------------------------------------------------------------
# spare_map.tcl : synthesis of a metal patch onto spare masters
# -----------------------------------------------------------------------------

set lib_dir     $::env(SPARE_LIB_DIR)
set patch_dir   $::env(PATCH_DIR)
set spare_cells $::env(SPARE_CELLS)

foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}

# Only the masters that stand as spares may be used.
set_dont_use *
unset_dont_use $spare_cells
set_port_buffer -none
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_design_rules -same_polarity

read_rtl -top gse_patch $patch_dir/patch.sv
synthesize
report_cell_usage > $patch_dir/mapped_cells.txt
write_netlist $patch_dir/mapped.v
