// Synthesized netlist of the layout account's bad case
module gse(clk_core, clk_cfg, scan_en, scan_in, a, y);
  input clk_core;
  input clk_cfg;
  input scan_en;
  input scan_in;
  input a;
  output y;
  wire n1;
  wire n2;
  wire q;
  BUFx2_ASAP7_75t_R _001_ (
    .A(a),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctrl.state_q[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(n1),
    .QN(q)
  );
  INVx1_ASAP7_75t_R _002_ (
    .A(q),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_SL _003_ (
    .A(n2),
    .Y(y)
  );
endmodule
