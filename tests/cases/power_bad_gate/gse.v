module gse (clk_cfg,
    clk_core,
    qry_valid,
    res_valid,
    scan_en,
    scan_in);
 input clk_cfg;
 input clk_core;
 input qry_valid;
 output res_valid;
 input scan_en;
 input scan_in;

 wire clknet_0_clk_core;
 wire clknet_0_clk_cfg;
 wire gated_clock;
 wire ctrl_gated_clock;
 wire clknet_0_ctrl_gated_clock;
 wire csr_gated_clock;
 wire clknet_0_csr_gated_clock;
 wire heap_enable;
 wire count_d0;
 wire count_q0_n;
 wire count_q1_n;
 wire level_d0;
 wire level_q0_n;
 wire level_q1_n;
 wire mode_q0_n;
 wire spare_c00_tie_net;

 BUFx12f_ASAP7_75t_SL clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 BUFx12f_ASAP7_75t_SL clkbuf_0_clk_cfg (.A(clk_cfg),
    .Y(clknet_0_clk_cfg));
 ICGx1_ASAP7_75t_R \u_heap.u_clock_gate.u_cell  (.ENA(heap_enable),
    .GCLK(gated_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk_core));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(qry_valid),
    .GCLK(ctrl_gated_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk_core));
 BUFx4f_ASAP7_75t_SL clkbuf_0_ctrl_gated_clock (.A(ctrl_gated_clock),
    .Y(clknet_0_ctrl_gated_clock));
 ICGx1_ASAP7_75t_R \clockgate$_2  (.ENA(level_q1_n),
    .GCLK(csr_gated_clock),
    .SE(scan_en),
    .CLK(clknet_0_clk_cfg));
 BUFx2_ASAP7_75t_SL clkbuf_0_csr_gated_clock (.A(csr_gated_clock),
    .Y(clknet_0_csr_gated_clock));
 SDFHx1_ASAP7_75t_R \u_ctrl.count_q[0]$_DFF_P_  (.CLK(clknet_0_ctrl_gated_clock),
    .D(count_d0),
    .QN(count_q0_n),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_ctrl.count_q[1]$_DFF_P_  (.CLK(clknet_0_ctrl_gated_clock),
    .D(count_q0_n),
    .QN(count_q1_n),
    .SE(scan_en),
    .SI(count_q0_n));
 SDFHx1_ASAP7_75t_R \u_heap.level_q[0]$_DFFE_PP_  (.CLK(gated_clock),
    .D(level_d0),
    .QN(level_q0_n),
    .SE(scan_en),
    .SI(count_q1_n));
 SDFHx1_ASAP7_75t_R \u_heap.level_q[1]$_DFFE_PP_  (.CLK(clknet_0_ctrl_gated_clock),
    .D(level_q0_n),
    .QN(level_q1_n),
    .SE(scan_en),
    .SI(level_q0_n));
 SDFHx1_ASAP7_75t_R \u_csr.mode_q[0]$_DFF_P_  (.CLK(clknet_0_clk_cfg),
    .D(level_q1_n),
    .QN(mode_q0_n),
    .SE(scan_en),
    .SI(level_q1_n));
 INVx1_ASAP7_75t_R _000001_ (.A(count_q0_n),
    .Y(count_d0));
 XOR2x2_ASAP7_75t_R _000002_ (.A(level_q0_n),
    .B(heap_enable),
    .Y(level_d0));
 AND2x2_ASAP7_75t_R _000003_ (.A(count_q0_n),
    .B(qry_valid),
    .Y(heap_enable));
 BUFx2_ASAP7_75t_R output1 (.A(mode_q0_n),
    .Y(res_valid));
 TIEHIx1_ASAP7_75t_L spare_c00_tie (.H(spare_c00_tie_net));
 DFFHQNx1_ASAP7_75t_L spare_c00_dffhqnx1_1 (.CLK(spare_c00_tie_net),
    .D(spare_c00_tie_net));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_2 ();
endmodule
