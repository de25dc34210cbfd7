// ============================================================================
// gse_tb_stalls.sv : rate window stall causes, bound into gse
// ============================================================================

module gse_tb_stalls (
  input  logic       clk,
  input  logic       rst,

  input  logic       search_start,
  input  logic       count_cycle,
  input  logic       in_window,
  input  logic       issue_extract,
  input  logic       answer,
  input  logic       answer_void,
  input  logic       layer0_end,
  input  logic       offer,
  input  logic       finish,
  input  logic       array_busy,

  input  logic       issue_id,
  input  logic       second_read,
  input  logic       pop_valid,
  input  logic       pop_end,
  input  logic       feed_ready,
  input  logic       slot_full,
  input  logic [7:0] read_slot,

  input  logic       lrsp_valid,
  input  logic       lrsp_ready,
  input  logic       vrsp_valid,
  input  logic       vrsp_ready,
  input  logic       arrive,
  input  logic       port_valid,
  input  logic       port_ready,
  input  logic       skid_valid,
  input  logic [8:0] skid_tag,
  input  logic [8:0] arrive_tag,
  input  logic       vector_go,
  input  logic [7:0] vector_slot,
  input  logic       cand_valid,

  input  logic       list_queue_empty,
  input  logic       list_beat_valid,
  input  logic [2:0] list_word_count,
  input  logic       list_read_pending,
  input  logic       list_item_valid,
  input  logic       list_take,

  input  logic       visited_s1_valid,
  input  logic       visited_s2_valid,
  input  logic       visited_s3_valid,
  input  logic [2:0] visited_fifo_count
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    NOT_REQUESTED,
    FRONT_END,
    VECTOR_LATE,
    LIST_BEAT,
    STAGING_FULL,
    HEAP,
    OTHER,
    CAUSES
  } cause_t;

  localparam string CAUSE_NAME [CAUSES] = '{
    "not_requested", "front_end", "vector_late", "list_beat", "staging_full", "heap", "other"
  };

  // ==========================================================================
  // Vector beats seen at the port, per staging slot
  // ==========================================================================

  int delivered [256];

  initial foreach (delivered[s]) delivered[s] = 0;

  always @(posedge clk) begin
    if (vector_go)
      delivered[vector_slot] = 0;
    if (arrive && !arrive_tag[8])
      delivered[arrive_tag[7:0]]++;
  end

  // ==========================================================================
  // Cause of a missed issue
  // ==========================================================================

  // The staging unit could issue a candidate in this cycle and did not. A held
  // list beat is the cause only while the head vector's beat waits behind it,
  // in the skid or at the blocked port. A vector whose two beats have passed
  // the port is still on its way into the staging SRAMs, so it keeps the cause
  // that held it before.
  cause_t cause;
  cause_t held_cause = OTHER;
  logic   front_end_busy;
  logic   skid_behind;

  assign skid_behind = skid_valid && !skid_tag[8] && skid_tag[7:0] == read_slot;

  assign front_end_busy = cand_valid || visited_s1_valid || visited_s2_valid || visited_s3_valid
                          || visited_fifo_count != 3'd0 || list_item_valid || list_word_count != 3'd0
                          || list_read_pending || list_take || (!list_queue_empty && list_beat_valid);

  always_comb begin
    if (pop_valid && pop_end)
      cause = feed_ready ? OTHER : HEAP;
    else if (!pop_valid)
      cause = front_end_busy ? FRONT_END : NOT_REQUESTED;
    else if (slot_full)
      cause = feed_ready ? OTHER : HEAP;
    else if (lrsp_valid && !lrsp_ready && (skid_behind || (port_valid && !port_ready)))
      cause = LIST_BEAT;
    else if (vrsp_valid && !vrsp_ready)
      cause = STAGING_FULL;
    else if (delivered[read_slot] < 2)
      cause = VECTOR_LATE;
    else
      cause = held_cause;
  end

  always @(posedge clk)
    if (!issue_id && !second_read && !(pop_valid && !pop_end && !slot_full && delivered[read_slot] >= 2))
      held_cause <= cause;

  // An issue reaches array_busy two cycles later, so the cause is delayed to
  // meet the window's count of the same cycle.
  cause_t cause_delay [2];

  always @(posedge clk) begin
    cause_delay[0] <= (issue_id || second_read) ? OTHER : cause;
    cause_delay[1] <= cause_delay[0];
  end

  // ==========================================================================
  // Window counts
  // ==========================================================================

  // The counts follow the controller's window: a search's running counts are
  // taken in the cycle that issues its last non-void extraction, kept until
  // the heap answers it, and added up when the search finishes.
  longint run_stall [CAUSES];
  longint snap_stall [CAUSES];
  longint total_stall [CAUSES];
  longint run_busy, snap_busy, total_busy;
  longint run_ends, snap_ends, total_ends;
  longint run_offers, snap_offers, total_offers;

  typedef struct {
    bit     valid;
    longint stall [CAUSES];
    longint busy;
    longint ends;
    longint offers;
  } issue_snap_t;
  issue_snap_t issued [$];

  initial begin
    foreach (total_stall[c]) total_stall[c] = 0;
    total_busy = 0;
    total_ends = 0;
    total_offers = 0;
  end

  always @(posedge clk) begin
    if (rst || search_start) begin
      foreach (run_stall[c]) begin
        run_stall[c] = 0;
        snap_stall[c] = 0;
      end
      run_busy = 0;
      snap_busy = 0;
      run_ends = 0;
      snap_ends = 0;
      run_offers = 0;
      snap_offers = 0;
      issued.delete();
    end else begin
      if (count_cycle && array_busy)
        run_busy++;
      if (count_cycle && !array_busy)
        run_stall[cause_delay[1]]++;
      if (in_window && layer0_end)
        run_ends++;
      if (in_window && offer)
        run_offers++;

      if (issue_extract) begin
        issue_snap_t entry;
        entry.valid = in_window;
        entry.stall = run_stall;
        entry.busy = run_busy;
        entry.ends = run_ends;
        entry.offers = run_offers;
        issued.push_back(entry);
      end

      if (answer) begin
        issue_snap_t entry;
        entry = issued.pop_front();
        if (!answer_void && entry.valid) begin
          snap_stall = entry.stall;
          snap_busy = entry.busy;
          snap_ends = entry.ends;
          snap_offers = entry.offers;
        end
      end

      if (finish) begin
        foreach (total_stall[c]) total_stall[c] += snap_stall[c];
        total_busy += snap_busy;
        total_ends += snap_ends;
        total_offers += snap_offers;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // Only the workload run prints, since the other runs stall on purpose.
  final begin
    string  test_name = "";
    longint stalls = 0;
    void'($value$plusargs("test=%s", test_name));
    foreach (total_stall[c]) stalls += total_stall[c];
    if (test_name == "workload" && total_busy + stalls > 0) begin
      $display("stall causes: %0d counted cycles, %0d with a candidate beat, %0d stalled, %0d window offers",
               total_busy + stalls, total_busy, stalls, total_offers);
      for (int c = 0; c < CAUSES; c++)
        $display("FIGURE stall_%s %0d", CAUSE_NAME[c], total_stall[c]);
      if (total_ends > 0)
        $display("FIGURE window_new_neighbors %0.2f", real'(total_offers) / real'(total_ends));
    end
  end

endmodule

bind gse gse_tb_stalls u_stalls (
  .clk                (clk_core),
  .rst                (core_rst),
  .search_start       (u_ctrl.start),
  .count_cycle        (u_ctrl.count_cycle),
  .in_window          (u_ctrl.in_window),
  .issue_extract      (u_ctrl.issue_extract),
  .answer             (u_ctrl.answer),
  .answer_void        (u_ctrl.answer_void),
  .layer0_end         (u_ctrl.layer0_end),
  .offer              (u_ctrl.offer),
  .finish             (u_ctrl.finish),
  .array_busy         (array_busy),
  .issue_id           (u_staging.issue_id),
  .second_read        (u_staging.second_read),
  .pop_valid          (pop_valid),
  .pop_end            (pop_end),
  .feed_ready         (feed_ready),
  .slot_full          (u_staging.slot_full),
  .read_slot          (u_staging.read_slot),
  .lrsp_valid         (lrsp_valid),
  .lrsp_ready         (lrsp_ready),
  .vrsp_valid         (vrsp_valid),
  .vrsp_ready         (vrsp_ready),
  .arrive             (u_fetch.arrive),
  .arrive_tag         (mem_rsp_tag),
  .port_valid         (mem_rsp_valid),
  .port_ready         (mem_rsp_ready),
  .skid_valid         (u_fetch.skid_valid),
  .skid_tag           (u_fetch.skid_tag),
  .vector_go          (u_fetch.vector_go),
  .vector_slot        (u_fetch.vector_slot),
  .cand_valid         (cand_valid),
  .list_queue_empty   (u_nbr_list.queue_empty),
  .list_beat_valid    (u_nbr_list.beat_valid),
  .list_word_count    (u_nbr_list.word_count),
  .list_read_pending  (u_nbr_list.read_pending),
  .list_item_valid    (item_valid),
  .list_take          (u_nbr_list.take_direct || u_nbr_list.take_read),
  .visited_s1_valid   (u_visited.s1_valid),
  .visited_s2_valid   (u_visited.s2_valid),
  .visited_s3_valid   (u_visited.s3_valid),
  .visited_fifo_count (u_visited.fifo_count)
);
