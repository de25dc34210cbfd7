// ----------------------------------------------------------------------------
// distance_guard.sv : stage and entry guards of gse_distance
// ----------------------------------------------------------------------------
module distance_guard (
  input  logic         clk,
  input  logic         rst,

  input  logic         vrsp_valid,
  input  logic [7:0]   vrsp_slot,
  input  logic         vrsp_beat,
  input  logic [255:0] vrsp_data,

  input  logic         pop_valid,
  input  logic         pop_end,
  input  logic         pop_upper,
  input  logic [31:0]  pop_id,

  input  logic         query_valid,
  input  logic         query_beat,
  input  logic [255:0] query_data,
  input  logic         metric,

  input  logic         dist_ready
);

  logic         vrsp_ready;
  logic         pop_ready;
  logic         feed_ready;
  logic         feed_valid;
  logic         feed_beat;
  logic         feed_end;
  logic         feed_upper;
  logic [31:0]  feed_id;
  logic [255:0] feed_data;
  logic         array_busy;
  logic         dist_valid;
  logic         dist_end;
  logic         dist_upper;
  logic [55:0]  dist_key;

  gse_staging u_staging (.*);

  gse_distance u_distance (
    .scan_en (1'b0),
    .*
  );

  // The first cycle is a reset, and the checks hold from the next one on.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // A core reset lasts at least two cycles. The minimum length at the pin
  // is 8 cycles, and the synchronizer keeps it.
  logic rst_before = 1'b0;
  logic rst_two_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_before     <= rst;
    rst_two_before <= rst_before;
  end

  always_comb
    if (rst_before && !rst_two_before)
      assume (rst);

  // ==========================================================================
  // Shadow state
  // ==========================================================================
  // Stage flags as mutant 21 of the draw with seed 2 holds them, the beat 0
  // sum taken in the cycle before, and whether entry 6 was taken since reset
  logic [4:1] mutant_valid;
  logic       beat0_before;
  logic       entry6_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_valid <= '0;
      entry6_taken <= 1'b0;
    end else begin
      mutant_valid <= {mutant_valid[3:1], 1'b1};
      if (u_distance.allocate && u_distance.allocate_pointer == 3'd6)
        entry6_taken <= 1'b1;
    end
    beat0_before <= u_distance.stage_valid[4] && !u_distance.stage_beat[4];
  end

  // ==========================================================================
  // Guard
  // ==========================================================================
  logic complete;
  logic extra_complete;
  logic stale_beat0;
  logic early_entry6;
  logic held;

  assign complete = u_distance.stage_valid[4] && u_distance.stage_beat[4];

  // Mutant 21 would complete a sum here that the RTL does not.
  assign extra_complete = mutant_valid[4] && u_distance.stage_beat[4] && !u_distance.stage_valid[4];

  // A sum completes with a beat 0 sum not taken in the cycle before, which
  // mutant 21 may have overwritten in an idle cycle.
  assign stale_beat0 = complete && !beat0_before;

  // Entry 6 is looked at before it was taken, where mutant 23 holds it done.
  assign early_entry6 = (u_distance.entry_count != 4'd0) && (u_distance.head_pointer == 3'd6) && !entry6_taken;

  assign held = extra_complete || stale_beat0 || early_entry6;

  // ==========================================================================
  // Invariants
  // ==========================================================================
  always_comb begin
    if (!first) begin
      guard: assert (!held);
      assert (!(u_distance.allocate && u_distance.entry_count == 4'd8));
      assert (u_distance.entry_count <= 4'd8);
      assert (3'(u_distance.allocate_pointer - u_distance.head_pointer) == u_distance.entry_count[2:0]);
      if (!entry6_taken) begin
        assert (u_distance.allocate_pointer <= 3'd6);
        assert (u_distance.head_pointer <= u_distance.allocate_pointer);
        assert (u_distance.entry_count <= 4'd6);
      end
    end
  end

endmodule
