// ----------------------------------------------------------------------------
// results_guard.sv : output index guard of gse_results
// ----------------------------------------------------------------------------
module results_guard (
  input  logic        clk,
  input  logic        rst,

  input  logic        clear,
  input  logic [4:0]  k,
  input  logic        offer_valid,
  input  logic [55:0] offer_key,

  input  logic        start_output,
  input  logic [7:0]  seq,

  input  logic        res_ready
);

  logic        output_done;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;

  gse_results u_results (.*);

  // The first cycle is a reset, and the checks hold from the next one on.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // The controller clears the list and starts an output only while no
  // output runs, that is from a reset or output_done to the next start.
  logic output_open;

  always_ff @(posedge clk) begin
    if (rst || output_done)
      output_open <= 1'b0;
    else if (start_output)
      output_open <= 1'b1;
  end

  always_comb
    if (output_open)
      assume (!clear && !start_output);

  // ==========================================================================
  // Guard
  // ==========================================================================
  // The output of an empty list starts here, where mutant 29 of the draw
  // with seed 2 also sets out_index, which a result beat still waiting
  // would read.
  logic empty_start;
  logic held;

  assign empty_start = !rst && !start_output && u_results.start_request && !u_results.offer_q_valid
                       && !u_results.compare_valid && !u_results.entry_valid[0];
  assign held = empty_start && u_results.res_valid_q;

  always_comb begin
    if (!first) begin
      guard: assert (!held);
      assert (!(u_results.start_request && u_results.res_valid_q));
      if (!output_open || u_results.output_done)
        assert (!u_results.res_valid_q && !u_results.start_request);
    end
  end

endmodule
