// ----------------------------------------------------------------------------
// tb_staging_distance.sv : Token FIFO, staging and distance unit bench
// ----------------------------------------------------------------------------

module tb_staging_distance;

  localparam int TOKENS = 1500;
  localparam int WINDOW = 160;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic         token_end    [TOKENS];
  logic         token_upper  [TOKENS];
  logic [31:0]  token_id     [TOKENS];
  int           token_vector [TOKENS];
  int           vector_token [TOKENS];
  logic [511:0] vector_data  [TOKENS];
  logic [1:0]   delivered    [TOKENS];
  logic [511:0] query;
  logic         metric;
  int           vectors;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic         push_valid;
  logic         push_ready;
  logic         push_end;
  logic         push_upper;
  logic [31:0]  push_id;
  logic         pop_valid;
  logic         pop_ready;
  logic         pop_end;
  logic         pop_upper;
  logic [31:0]  pop_id;
  logic         vrsp_valid;
  logic         vrsp_ready;
  logic [7:0]   vrsp_slot;
  logic         vrsp_beat;
  logic [255:0] vrsp_data;
  logic         feed_ready;
  logic         feed_valid;
  logic         feed_beat;
  logic         feed_end;
  logic         feed_upper;
  logic [31:0]  feed_id;
  logic [255:0] feed_data;
  logic         query_valid;
  logic         query_beat;
  logic [255:0] query_data;
  logic         array_busy;
  logic         dist_valid;
  logic         dist_ready;
  logic         dist_end;
  logic         dist_upper;
  logic [55:0]  dist_key;

  gse_id_fifo u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_end   (push_end),
    .push_upper (push_upper),
    .push_id    (push_id),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_end    (pop_end),
    .pop_upper  (pop_upper),
    .pop_id     (pop_id)
  );

  gse_staging u_staging (
    .clk        (clk),
    .rst        (rst),
    .vrsp_valid (vrsp_valid),
    .vrsp_ready (vrsp_ready),
    .vrsp_slot  (vrsp_slot),
    .vrsp_beat  (vrsp_beat),
    .vrsp_data  (vrsp_data),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_end    (pop_end),
    .pop_upper  (pop_upper),
    .pop_id     (pop_id),
    .feed_ready (feed_ready),
    .feed_valid (feed_valid),
    .feed_beat  (feed_beat),
    .feed_end   (feed_end),
    .feed_upper (feed_upper),
    .feed_id    (feed_id),
    .feed_data  (feed_data)
  );

  gse_distance u_distance (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .query_valid (query_valid),
    .query_beat  (query_beat),
    .query_data  (query_data),
    .metric      (metric),
    .array_busy  (array_busy),
    .feed_ready  (feed_ready),
    .feed_valid  (feed_valid),
    .feed_beat   (feed_beat),
    .feed_end    (feed_end),
    .feed_upper  (feed_upper),
    .feed_id     (feed_id),
    .feed_data   (feed_data),
    .dist_valid  (dist_valid),
    .dist_ready  (dist_ready),
    .dist_end    (dist_end),
    .dist_upper  (dist_upper),
    .dist_key    (dist_key)
  );

  // ==========================================================================
  // Reference distance
  // ==========================================================================
  function automatic logic [23:0] reference_distance(logic [511:0] vector);
    int sum;

    sum = 0;
    for (int d = 0; d < 64; d++) begin
      int q;
      int v;

      q = int'(signed'(query[8*d +: 8]));
      v = int'(signed'(vector[8*d +: 8]));
      if (metric)
        sum += q * v;
      else
        sum += (q - v) * (q - v);
    end
    return metric ? 24'(32'h80_0000 - sum) : 24'(sum);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int  pushed;
  int  pushed_vectors;
  int  received;
  int  received_vectors;
  int  lowest;
  int  errors;
  int  cycles;
  int  stall_percent;
  int  gap_percent;
  bit  running;
  logic rst_before;

  // ==========================================================================
  // Token push
  // ==========================================================================
  // The first token waits on the FIFO through reset, so the first cycle after
  // reset must take it.
  always @(posedge clk) begin
    if (rst) begin
      push_valid     <= 1'b1;
      push_end       <= token_end[0];
      push_upper     <= token_upper[0];
      push_id        <= token_id[0];
      pushed         <= 0;
      pushed_vectors <= 0;
    end else if (!running) begin
      push_valid <= 1'b0;
    end else begin
      automatic int next = pushed;

      if (push_valid && push_ready)
        next = pushed + 1;
      if (!push_valid || push_ready) begin
        if (next < TOKENS && $urandom_range(99) >= 10) begin
          push_valid <= 1'b1;
          push_end   <= token_end[next];
          push_upper <= token_upper[next];
          push_id    <= token_id[next];
        end else begin
          push_valid <= 1'b0;
        end
      end
      if (push_valid && push_ready && !push_end)
        pushed_vectors <= pushed_vectors + 1;
      pushed <= next;
    end
  end

  // ==========================================================================
  // Beat delivery
  // ==========================================================================
  // Beats of the vectors requested so far come back in random order, never
  // more than WINDOW vectors ahead of the last one read, as the FIFO depth
  // guarantees in the engine.
  always @(posedge clk) begin
    if (rst || !running) begin
      vrsp_valid <= 1'b0;
      lowest     <= 0;
    end else begin
      if (!vrsp_valid || vrsp_ready) begin
        automatic int limit = pushed_vectors;
        automatic int pick;
        automatic int beat;

        if (limit > received_vectors + WINDOW)
          limit = received_vectors + WINDOW;
        while (lowest < vectors && delivered[lowest] == 2'b11)
          lowest++;
        vrsp_valid <= 1'b0;
        if (lowest < limit && $urandom_range(99) >= gap_percent) begin
          for (int attempt = 0; attempt < 8; attempt++) begin
            pick = lowest + $urandom_range(limit - lowest - 1);
            beat = $urandom_range(1);
            if (delivered[pick][beat])
              beat = 1 - beat;
            if (!delivered[pick][beat])
              break;
          end
          if (!delivered[pick][beat]) begin
            delivered[pick][beat] <= 1'b1;
            vrsp_valid <= 1'b1;
            vrsp_slot  <= 8'(pick);
            vrsp_beat  <= 1'(beat);
            vrsp_data  <= vector_data[pick][256*beat +: 256];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================
  always @(posedge clk) begin
    if (rst || !running) begin
      dist_ready       <= 1'b0;
      received         <= 0;
      received_vectors <= 0;
    end else begin
      dist_ready <= $urandom_range(99) >= stall_percent;
      if (dist_valid && dist_ready) begin
        automatic int t = received;
        automatic logic [55:0] expected;

        if (t >= TOKENS) begin
          $error("extra result %h", dist_key);
          errors++;
        end else if (dist_end !== token_end[t] || dist_upper !== token_upper[t]) begin
          $error("token %0d: end %0d upper %0d, expected %0d %0d", t, dist_end, dist_upper,
                 token_end[t], token_upper[t]);
          errors++;
        end else if (!token_end[t]) begin
          expected = {reference_distance(vector_data[token_vector[t]]), token_id[t]};
          if (dist_key !== expected) begin
            $error("token %0d: key %h, expected %h", t, dist_key, expected);
            errors++;
          end
          received_vectors <= received_vectors + 1;
        end
        received <= t + 1;
      end
    end
  end

  // ==========================================================================
  // Result buffer room
  // ==========================================================================
  // A token holds its place from the feed until its result is taken, so the
  // count below covers the eight entries and the output register.
  localparam int RESULT_ENTRIES = 8;

  int held;

  always @(posedge clk) begin
    if (rst) begin
      held <= 0;
    end else begin
      held <= held + int'((feed_valid && !feed_beat) || feed_end) - int'(dist_valid && dist_ready);
      if (!rst_before && feed_ready !== (held + 1 < RESULT_ENTRIES)) begin
        $error("feed_ready %0d with %0d tokens held", feed_ready, held);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Reset behaviour
  // ==========================================================================
  // Every ready is 0 through reset. Valids are registered, so they are 0
  // from the second cycle of reset. Outside reset no control output is unknown.
  always @(posedge clk) begin
    rst_before <= rst;
    if (rst && (push_ready !== 1'b0 || vrsp_ready !== 1'b0 || pop_ready !== 1'b0)) begin
      $error("a ready is not 0 during reset");
      errors++;
    end
    if (rst && rst_before && (pop_valid !== 1'b0 || feed_valid !== 1'b0 || feed_end !== 1'b0
                              || dist_valid !== 1'b0 || feed_ready !== 1'b0 || array_busy !== 1'b0)) begin
      $error("a valid is not 0 in the second cycle of reset");
      errors++;
    end
    if (!rst && $isunknown({push_ready, pop_valid, pop_ready, vrsp_ready, feed_ready, feed_valid, feed_end,
                            array_busy, dist_valid})) begin
      $error("a control output is unknown after reset");
      errors++;
    end
    if (!rst && rst_before && running && !(push_valid && push_ready)) begin
      $error("the token offered through reset was not taken in the first cycle after it");
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic make_tokens();
    vectors = 0;
    for (int t = 0; t < TOKENS; t++) begin
      token_end[t]   = ($urandom_range(99) < 20);
      token_upper[t] = ($urandom_range(99) < 10);
      token_id[t]    = $urandom;
      if (!token_end[t]) begin
        token_vector[t]       = vectors;
        vector_token[vectors] = t;
        for (int w = 0; w < 16; w++)
          vector_data[vectors][32*w +: 32] = $urandom;
        // Extreme bytes on some vectors reach the largest sums.
        if ($urandom_range(99) < 5)
          vector_data[vectors] = {64{8'h80}};
        else if ($urandom_range(99) < 5)
          vector_data[vectors] = {64{8'h7F}};
        delivered[vectors] = 2'b00;
        vectors++;
      end
    end
  endtask

  task automatic load_query(int kind);
    for (int w = 0; w < 16; w++)
      query[32*w +: 32] = $urandom;
    if (kind == 1)
      query = {64{8'h7F}};
    else if (kind == 2)
      query = {64{8'h80}};
    for (int b = 0; b < 2; b++) begin
      @(negedge clk);
      query_valid = 1'b1;
      query_beat  = 1'(b);
      query_data  = query[256*b +: 256];
    end
    @(negedge clk);
    query_valid = 1'b0;
  endtask

  task automatic start_phase(int phase_metric, int query_kind, int stall, int gap);
    @(negedge clk);
    rst = 1'b1;
    running = 1'b0;
    metric = 1'(phase_metric);
    stall_percent = stall;
    gap_percent = gap;
    make_tokens();
    repeat (8) @(negedge clk);
    running = 1'b1;
    rst = 1'b0;
    load_query(query_kind);
  endtask

  task automatic abort_phase(int phase_metric, int query_kind, int stall, int gap, int length);
    start_phase(phase_metric, query_kind, stall, gap);
    repeat (length) @(negedge clk);
    $display("phase metric %0d query %0d stall %0d%% gap %0d%%: reset after %0d cycles with %0d tokens out",
             phase_metric, query_kind, stall, gap, length, received);
  endtask

  task automatic run_phase(int phase_metric, int query_kind, int stall, int gap);
    start_phase(phase_metric, query_kind, stall, gap);
    cycles = 0;
    while (received < TOKENS && cycles < 40 * TOKENS) begin
      @(negedge clk);
      cycles++;
    end
    if (received < TOKENS) begin
      $error("phase metric %0d: %0d of %0d tokens after %0d cycles", phase_metric, received, TOKENS, cycles);
      errors++;
    end
    $display("phase metric %0d query %0d stall %0d%% gap %0d%%: %0d tokens, %0d vectors in %0d cycles",
             phase_metric, query_kind, stall, gap, received, vectors, cycles);
  endtask

  initial begin
    errors      = 0;
    running     = 1'b0;
    query_valid = 1'b0;
    query_beat  = 1'b0;
    query_data  = '0;
    metric      = 1'b0;
    run_phase(0, 0, 0, 0);
    abort_phase(1, 0, 30, 20, 700);
    run_phase(1, 0, 30, 20);
    abort_phase(0, 0, 0, 0, 23);
    run_phase(0, 2, 60, 50);
    run_phase(1, 1, 5, 0);
    run_phase(1, 2, 0, 10);
    if (errors == 0)
      $display("PASS tb_staging_distance");
    else
      $display("FAIL tb_staging_distance: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "tb_staging_distance failed");
    $finish;
  end

endmodule
