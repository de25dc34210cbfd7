// ----------------------------------------------------------------------------
// query_guard.sv : read guard of the query buffer SRAM
// ----------------------------------------------------------------------------
module query_guard (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,

  input  logic         qry_valid,
  input  logic         qry_last,
  input  logic [255:0] qry_data,

  input  logic         load_request
);

  logic         qry_ready;
  logic         query_available;
  logic [5:0]   queries_buffered;
  logic [7:0]   head_seq;
  logic         query_valid;
  logic         query_beat;
  logic [255:0] query_data;

  gse_query_buf u_query (.*);

  // The first cycle is a reset, and the checks hold from the next one on.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // The controller asks for a query only in the cycle after a search start,
  // which needs a buffered query and no load pending.
  always_comb
    if (!rst && load_request)
      assume (query_available);

  // ==========================================================================
  // Words written since their last read
  // ==========================================================================
  logic [63:0] written;
  logic        read_word;
  logic        held;

  assign read_word = u_query.read_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (u_query.write_beat)
        written[u_query.ram_address] <= 1'b1;
      if (read_word)
        written[u_query.ram_address] <= 1'b0;
    end
  end

  // A read outside reset of a word not written since its last read, which
  // mutant 15 of the draw with seed 2 may have overwritten
  assign held = !rst && read_word && !written[u_query.ram_address];

  // ==========================================================================
  // Guard and invariants
  // ==========================================================================
  logic [5:0] waiting;

  assign waiting = u_query.count + 6'(u_query.beat0_held | u_query.beat_valid);

  always_comb begin
    if (!first) begin
      guard: assert (!held);
      assert (u_query.count <= 6'd32);
      assert (waiting <= 6'd32);
      assert (!u_query.ready_reg || u_query.count + 6'(u_query.beat_valid) < 6'd32);
      assert (!u_query.load_pending || u_query.count != 6'd0);
      if (u_query.beat0_held)
        assert (written[{u_query.fill_slot, 1'b0}]);
    end
  end

  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic [4:0] offset;
    logic       buffered;
    logic       first_taken;

    assign offset      = 5'(s) - u_query.head;
    assign buffered    = 6'(offset) < u_query.count;
    assign first_taken = (offset == 5'd0) && u_query.load_pending && u_query.load_beat;

    always_comb begin
      if (!first && buffered) begin
        assert (written[{5'(s), 1'b1}]);
        if (!first_taken)
          assert (written[{5'(s), 1'b0}]);
      end
    end
  end

endmodule
