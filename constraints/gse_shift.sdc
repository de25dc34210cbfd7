# -----------------------------------------------------------------------------
# gse_shift.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# =============================================================================
# Clocks
# =============================================================================

# The tester runs both clocks at 100 MHz and in phase during shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clocks reach the block's pins up to 10 ps apart, so paths between
# them carry that skew on top of the uncertainty of each clock.
set_clock_uncertainty -from clk_core -to clk_cfg -setup 48
set_clock_uncertainty -from clk_cfg -to clk_core -setup 48
set_clock_uncertainty -from clk_core -to clk_cfg -hold 18
set_clock_uncertainty -from clk_cfg -to clk_core -hold 18

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry a wider derate
# that stands for the slow and fast corners that they lack.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# =============================================================================
# Port drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core ports
# =============================================================================

set core_outside [at_mean_arrival clk_core]

# Scan chains
# Scan enable is not held by case analysis in this mode. It is timed as a
# tester input, so that its buffer tree and both the shift and the capture
# cycle of every scan flop and clock gate are checked at 100 MHz.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -max 4000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# Fetch, query and result ports
set core_inputs  [get_ports {mem_rsp_valid mem_rsp_tag[*] mem_rsp_beat[*] mem_rsp_data[*]
                             mem_req_ready qry_valid qry_last qry_data[*] res_ready}]
set core_outputs [get_ports {mem_rsp_ready mem_req_valid mem_req_data[*]
                             qry_ready res_valid res_last res_data[*]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# =============================================================================
# clk_cfg ports
# =============================================================================

set cfg_outside [at_mean_arrival clk_cfg]

# AXI4-Lite slave
set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*]
                             s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*]
                             s_axil_arprot[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid
                             s_axil_bresp[*] s_axil_arready s_axil_rvalid
                             s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$cfg_outside -max 4000 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 4000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs

# =============================================================================
# Asynchronous inputs
# =============================================================================

# Each reset input is asynchronous and enters its own two-flop synchronizer.
# Only the wire to the first stage is bounded, and its hold check is dropped
# because no clock launches it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
