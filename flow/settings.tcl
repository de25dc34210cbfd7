# -----------------------------------------------------------------------------
# settings.tcl : implementation settings of gse by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Setup
# =============================================================================

set platform      $::env(PLATFORM_DIR)
set thread_count  $::env(THREADS)

set vt_tags       {R L SL}
set sram_masters  {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set corner_names  {ss ff}
set corner_files  {ss SS ff FF}

# Cells kept out of every layout repair, each for a reason of its own.
#   HB in LVT and SLVT  hold cells serve in RVT, with most delay for area and least leakage
#   xp complex gates,   the kit update bans these xp AOI, OAI, A2O1A1 and O2A1O1 families and
#   SLVT xp inverters   the SLVT xp inverters, so the repairs add none that the ECO must
#                       replace (trial R11C added 779)
#   ICG                 clock gates keep their size, so the tree's balance of gated branches holds
#   DFFHQx4, DFFLQx4    no scan flop of that kind, so the scan swap could not take them
#   DFFASRHQN           no scan flop has a set or reset
# The other xp and x1p cells of the kit's platform list routed with 0
# violations in trial T1 and are free. Synthesis keeps its own list, so the
# netlist stays that of release 1.3.
set dont_use_cells {
    HB*_ASAP7_75t_L HB*_ASAP7_75t_SL
    A2O1A1*xp*_ASAP7_75t_* O2A1O1*xp*_ASAP7_75t_*
    AOI211xp*_ASAP7_75t_* AOI221xp*_ASAP7_75t_* AOI222xp*_ASAP7_75t_* AOI3*xp*_ASAP7_75t_*
    OAI211xp*_ASAP7_75t_* OAI221xp*_ASAP7_75t_* OAI222xp*_ASAP7_75t_* OAI3*xp*_ASAP7_75t_*
    INVxp*_ASAP7_75t_SL
    ICG*
    DFFHQx4* DFFLQx4*
    DFFASRHQN*
}
# Hold repair pads with RVT buffers and hold cells alone.
set hold_fast_buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}

# =============================================================================
# Floorplan
# =============================================================================

set core_utilization 0.52

# Outline of the derivative: a 2:1 core that the synthesized cells and the 14
# SRAMs (28,252.6 um2 at the floorplan of layout R9) fill at 52.0%. Rows of
# 0.270 um and sites of 0.054 um give a 2:1 core at ten sites a row: 610 rows
# (164.700 um) and 6,109 sites (329.886 um) hold 54,332 um2, 52.00%. The
# release 1.2.1 outline (6,168 sites, 617 rows) started at 50.92%.
set core_sites       6109
set core_rows        610
set core_margin      2.16
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

set south_band       10.0
set macro_halo       1.0
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_R

# Channel widths between SRAM edges, in um
set heap_channel     10.0
set staging_channel  10.0
set fetch_channel    8.0
set back_to_back     1.08

# =============================================================================
# Power grid
# =============================================================================

set rail_width       0.018
set m5_strap_width   0.120
set m5_strap_pitch   10.8
set m5_strap_offset  2.7
set m8_strap_width   0.544
set m8_strap_pitch   7.2
set m9_strap_width   1.6
set m9_strap_pitch   21.6
set macro_strap_pitch 4.32

# =============================================================================
# Pins
# =============================================================================

set pin_layers       {M5 M7}
set pin_length       0.5
set edge_margin      4.0

# =============================================================================
# Placement
# =============================================================================

set place_density    0.62
set port_buffer      BUFx3_ASAP7_75t_SL
set signal_layers    M2-M7
set clock_layers     M4-M7
set scan_chain_count 24
set scan_fanout      32

# Spare cells, one set a cluster, in LVT: master, count, pins tied high
set spare_vt         L
set spare_set {
    NAND2x1  4 {}
    NOR2x1   4 {}
    INVx1    3 {}
    BUFx2    2 {}
    XOR2x1   1 {}
    XNOR2x1  1 {}
    AOI22x1  2 {}
    OAI22x1  1 {}
    AO22x1   2 {}
    DFFHQNx1 1 {}
    SDFHx1   1 {}
    TIEHIx1  1 {}
    TIELOx1  1 {}
}
set spare_tie        TIELOx1
set spare_columns    8
set spare_rows       4
set spare_units      {u_ctrl 3 u_csr 3 u_fetch 2 u_nbr_list 3 u_results 3 u_query 2}
# Greatest distance (um, x plus y) from a logic cell to a cluster's centre
set spare_reach      45

# =============================================================================
# Clock tree and routing
# =============================================================================

set clock_buffers    {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
# Root cells that the tree builder sizes by load, largest first. A gate's net
# (at most six registers behind a synthesis gate) takes a BUFx4f; the clock
# ports' roots stay BUFx24. With a BUFx24 at every gate (layout R9) those roots
# leaked 0.25 mW and drew 2.3 mW. BUFx3 and BUFx2 roots, tried at the clock
# tree of layout R9's placement, gave 34 and 39 ps of skew, against 26 ps.
set clock_roots      {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_leaf_size  16
set clock_leaf_span  30
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
# Longest wire (um, x plus y) from an SRAM's own clock buffer to its pin
set sram_clock_reach 45
# Lead of each SRAM's clock pin over the registers of its leaf, at SS (ps)
set sram_clock_leads {
    u_heap.*  -15
    *          50
}
set clock_slew       30
set setup_margin     10
set hold_margin      15
# Detailed routing starts at M2 and reaches the M1 pins by V1 alone. An M1
# jog of the router across a pin's arm left the V0 below it in an M1 wider than
# the pin, which the deck rejects (V0.M1.AUX.3) and the router cannot see.
set bottom_layer     M2
set top_layer        M7
# Fill of every threshold voltage, so that each gap takes its neighbours' implant
set fill_cells {}
foreach tag $vt_tags {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
