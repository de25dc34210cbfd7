// ----------------------------------------------------------------------------
// list_guard.sv : slot release guard of gse_nbr_list
// ----------------------------------------------------------------------------
module list_guard (
  input  logic         clk,
  input  logic         rst,

  input  logic         exp_valid,
  input  logic [1:0]   exp_kind,
  input  logic [31:0]  exp_id,
  input  logic [2:0]   exp_layer,
  input  logic         exp_upper,

  input  logic         lreq_ready,

  input  logic         lrsp_valid,
  input  logic [3:0]   lrsp_slot,
  input  logic [1:0]   lrsp_beat,
  input  logic [255:0] lrsp_data,

  input  logic         item_ready
);

  logic        exp_ready;
  logic        lreq_valid;
  logic [3:0]  lreq_slot;
  logic [31:0] lreq_id;
  logic [2:0]  lreq_layer;
  logic        lrsp_ready;
  logic        item_valid;
  logic        item_end;
  logic        item_upper;
  logic [31:0] item_id;

  nbr_list_env u_env (.*);

  // The first cycle is a reset, and the checks hold from the next one on.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // ==========================================================================
  // Slot counts
  // ==========================================================================
  logic [4:0] allocated;
  logic [4:0] finished;
  logic       head_open;
  logic       held;

  assign allocated = u_env.u_nbr_list.allocate_count - u_env.u_nbr_list.release_count;
  assign finished  = u_env.u_nbr_list.head_count - u_env.u_nbr_list.release_count;
  assign head_open = finished != allocated;

  // The term that mutant 101 removes from slot_release
  assign held = (u_env.u_nbr_list.head_count != u_env.u_nbr_list.release_count)
              & u_env.u_nbr_list.beat_valid
              & (u_env.u_nbr_list.beat_slot == u_env.u_nbr_list.release_slot);

  always_comb begin
    if (!first) begin
      guard: assert (!held);
      assert (allocated <= 5'd16);
      assert (finished <= allocated);
      assert (finished <= 5'd1);
      assert (head_open || u_env.u_nbr_list.fetch_word == 4'd0);
      assert (u_env.u_nbr_list.hold_count <= 2'd2);
      assert (u_env.u_nbr_list.hold_tail == (u_env.u_nbr_list.hold_head ^ u_env.u_nbr_list.hold_count[0]));
      if (u_env.u_nbr_list.lreq_valid) begin
        assert (u_env.u_nbr_list.lreq_slot == u_env.u_nbr_list.allocate_count[3:0] - 4'd1);
        assert (finished < allocated);
      end
    end
  end

  // ==========================================================================
  // Places of each list beat
  // ==========================================================================
  // A beat is owed, in the hold queue, in the beat buffer or in the SRAM, and
  // in at most one of them.
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic [3:0] offset;
    logic       slot_allocated;
    logic       slot_finished;
    logic       slot_head;
    logic       slot_requested;

    assign offset         = 4'(s) - u_env.u_nbr_list.release_count[3:0];
    assign slot_allocated = 5'(offset) < allocated;
    assign slot_finished  = 5'(offset) < finished;
    assign slot_head      = head_open && (4'(s) == u_env.u_nbr_list.head_slot);
    assign slot_requested = u_env.u_nbr_list.lreq_valid && (4'(s) == u_env.u_nbr_list.lreq_slot);

    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic       in_owed;
      logic       in_hold_first;
      logic       in_hold_second;
      logic       in_buffer;
      logic       in_sram;
      logic [2:0] places;
      logic       taken;

      assign in_owed        = u_env.owed[s][b];
      assign in_hold_first  = (u_env.u_nbr_list.hold_count != 2'd0)
                              && (u_env.u_nbr_list.hold_slot[u_env.u_nbr_list.hold_head] == 4'(s))
                              && (u_env.u_nbr_list.hold_index[u_env.u_nbr_list.hold_head] == 2'(b));
      assign in_hold_second = (u_env.u_nbr_list.hold_count == 2'd2)
                              && (u_env.u_nbr_list.hold_slot[~u_env.u_nbr_list.hold_head] == 4'(s))
                              && (u_env.u_nbr_list.hold_index[~u_env.u_nbr_list.hold_head] == 2'(b));
      assign in_buffer      = u_env.u_nbr_list.beat_valid
                              && (u_env.u_nbr_list.beat_slot == 4'(s))
                              && (u_env.u_nbr_list.beat_index == 2'(b));
      assign in_sram        = u_env.u_nbr_list.arrived[s][b];
      assign places         = 3'(in_owed) + 3'(in_hold_first) + 3'(in_hold_second)
                              + 3'(in_buffer) + 3'(in_sram);

      // Some word of the beat has been taken by the head list.
      assign taken = (2'(b) < u_env.u_nbr_list.fetch_word[3:2])
                     || ((2'(b) == u_env.u_nbr_list.fetch_word[3:2])
                         && (u_env.u_nbr_list.fetch_word[1:0] != 2'd0));

      always_comb begin
        if (!first) begin
          assert (places <= 3'd1);
          if (!slot_allocated || slot_requested)
            assert (places == 3'd0);
          if (slot_finished)
            assert (!in_owed && !in_hold_first && !in_hold_second && !in_buffer);
          if (slot_head && taken)
            assert (in_buffer || in_sram);
          if (slot_head && in_buffer)
            assert ((2'(b) >= u_env.u_nbr_list.fetch_word[3:2])
                    && ((2'(b) != u_env.u_nbr_list.fetch_word[3:2])
                        || (u_env.u_nbr_list.beat_word >= u_env.u_nbr_list.fetch_word[1:0])));
        end
      end
    end
  end

endmodule
