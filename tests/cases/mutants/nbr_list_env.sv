// ----------------------------------------------------------------------------
// nbr_list_env.sv : gse_nbr_list with the list response rule
// ----------------------------------------------------------------------------
module nbr_list_env (
  input  logic         clk,
  input  logic         rst,

  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [1:0]   exp_kind,
  input  logic [31:0]  exp_id,
  input  logic [2:0]   exp_layer,
  input  logic         exp_upper,

  output logic         lreq_valid,
  input  logic         lreq_ready,
  output logic [3:0]   lreq_slot,
  output logic [31:0]  lreq_id,
  output logic [2:0]   lreq_layer,

  input  logic         lrsp_valid,
  output logic         lrsp_ready,
  input  logic [3:0]   lrsp_slot,
  input  logic [1:0]   lrsp_beat,
  input  logic [255:0] lrsp_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_end,
  output logic         item_upper,
  output logic [31:0]  item_id
);

  // Beats still owed, by list slot. A beat reaches the unit only if its list
  // was requested and the beat has not yet arrived, and nothing is owed
  // after a reset.
  logic [3:0] owed [16];
  logic       beat_owed;

  assign beat_owed = lrsp_valid & owed[lrsp_slot][lrsp_beat];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 16; s++)
        owed[s] <= '0;
    end else begin
      if (lreq_valid && lreq_ready)
        owed[lreq_slot] <= 4'b1111;
      if (beat_owed && lrsp_ready)
        owed[lrsp_slot][lrsp_beat] <= 1'b0;
    end
  end

  gse_nbr_list u_nbr_list (
    .clk        (clk),
    .rst        (rst),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_kind   (exp_kind),
    .exp_id     (exp_id),
    .exp_layer  (exp_layer),
    .exp_upper  (exp_upper),
    .lreq_valid (lreq_valid),
    .lreq_ready (lreq_ready),
    .lreq_slot  (lreq_slot),
    .lreq_id    (lreq_id),
    .lreq_layer (lreq_layer),
    .lrsp_valid (beat_owed),
    .lrsp_ready (lrsp_ready),
    .lrsp_slot  (lrsp_slot),
    .lrsp_beat  (lrsp_beat),
    .lrsp_data  (lrsp_data),
    .item_valid (item_valid),
    .item_ready (item_ready),
    .item_end   (item_end),
    .item_upper (item_upper),
    .item_id    (item_id)
  );

endmodule
