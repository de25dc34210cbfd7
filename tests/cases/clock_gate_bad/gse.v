// Clock gates with a tied, an inverted and an unused test enable
module gse (clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input d;
  output [3:0] q;
  wire tied;
  wire scan_en_n;
  wire scan_en_b;
  wire clock_good;
  wire clock_tied;
  wire clock_inverted;
  wire clock_unused;
  wire clock_buffered;
  wire enable;
  TIELOx1_ASAP7_75t_R tie (.L(tied));
  BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en), .Y(scan_en_b));
  INVx1_ASAP7_75t_R scan_inverter (.A(scan_en), .Y(scan_en_n));
  BUFx2_ASAP7_75t_R enable_buffer (.A(d), .Y(enable));
  ICGx1_ASAP7_75t_R gate_good (.CLK(clk_core), .ENA(enable), .SE(scan_en_b), .GCLK(clock_good));
  ICGx1_ASAP7_75t_R gate_tied (.CLK(clk_core), .ENA(enable), .SE(tied), .GCLK(clock_tied));
  ICGx1_ASAP7_75t_R gate_inverted (.CLK(clk_core), .ENA(enable), .SE(scan_en_n), .GCLK(clock_inverted));
  ICGx1_ASAP7_75t_R gate_unused (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(clock_unused));
  BUFx4_ASAP7_75t_R clock_buffer (.A(clock_good), .Y(clock_buffered));
  SDFHx1_ASAP7_75t_R bit0 (.CLK(clock_buffered), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_R bit1 (.CLK(clock_tied), .D(d), .SE(scan_en), .SI(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_R bit2 (.CLK(clock_inverted), .D(d), .SE(scan_en), .SI(d), .QN(q[2]));
  SDFHx1_ASAP7_75t_R bit3 (.CLK(clk_core), .D(d), .SE(scan_en), .SI(d), .QN(q[3]));
endmodule
