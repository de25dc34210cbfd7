// ----------------------------------------------------------------------------
// results_tb.sv : unit testbench of the result list
// ----------------------------------------------------------------------------
module results_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic [4:0]  k = 5'd1;
  logic        offer_valid = 1'b0;
  logic [55:0] offer_key = '0;
  logic        start_output = 1'b0;
  logic [7:0]  seq = '0;
  logic        output_done;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        res_last;
  logic [63:0] res_data;

  always #5 clk = ~clk;

  gse_results dut (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .k            (k),
    .offer_valid  (offer_valid),
    .offer_key    (offer_key),
    .start_output (start_output),
    .seq          (seq),
    .output_done  (output_done),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_data     (res_data)
  );

  // ==========================================================================
  // Reference list
  // ==========================================================================

  logic [55:0] held [$];
  int          ref_k;
  int          errors;
  int          duplicates;
  int          ties;
  int          rejects;

  function automatic void ref_offer(input logic [55:0] key);
    int position;
    foreach (held[i]) begin
      if (held[i][31:0] == key[31:0]) begin
        duplicates++;
        return;
      end
      if (held[i][55:32] == key[55:32])
        ties++;
    end
    position = 0;
    while (position < held.size() && held[position] < key)
      position++;
    if (position >= ref_k) begin
      rejects++;
      return;
    end
    held.insert(position, key);
    if (held.size() > ref_k)
      void'(held.pop_back());
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================

  logic [63:0] expected [$];
  int          done_count;
  int          ready_percent;
  logic        held_valid;
  logic [64:0] held_beat;
  logic        output_open;

  always @(posedge clk) begin
    res_ready <= ($urandom % 100) < ready_percent;

    if (rst) begin
      if (res_valid) begin
        $display("ERROR res_valid during reset");
        errors++;
      end
      held_valid  <= 1'b0;
      output_open <= 1'b0;
    end else begin
      // output_done closes exactly one output, after its last beat
      if (output_done) begin
        done_count++;
        if (!output_open) begin
          $display("ERROR output_done with no output started");
          errors++;
        end
        if (res_valid) begin
          $display("ERROR output_done while a result beat waits");
          errors++;
        end
        output_open <= 1'b0;
      end
      if (start_output)
        output_open <= 1'b1;

      // payload stays while a beat waits
      if (held_valid && (!res_valid || {res_last, res_data} != held_beat)) begin
        $display("ERROR result beat changed before it was accepted");
        errors++;
      end
      held_valid <= res_valid && !res_ready;
      held_beat  <= {res_last, res_data};

      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected result %h", res_data);
          errors++;
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (res_data != want || res_last != (expected.size() == 0)) begin
            $display("ERROR result %h last %b, expected %h last %b",
                     res_data, res_last, want, expected.size() == 0);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================

  // Inputs change at the falling edge, away from the DUT's sampling edge.

  task automatic begin_search(input int results);
    @(negedge clk);
    clear = 1'b1;
    k     = 5'(results);
    @(negedge clk);
    clear = 1'b0;
    held.delete();
    ref_k = results;
  endtask

  // Offers one every 2 cycles at most, with ties and repeated IDs. Many IDs
  // differ from another in a single bit. The last offer is followed at once
  // by the next step, which may be the start of the output.
  task automatic make_offers(input int count, input int distances, input int ids);
    logic [23:0] distance_of [64];
    logic [31:0] id_of [64];
    id_of[0] = $urandom;
    for (int i = 1; i < 64; i++) begin
      bit fresh;
      do begin
        id_of[i] = id_of[$urandom % i] ^ (32'd1 << ($urandom % 32));
        fresh    = 1'b1;
        for (int j = 0; j < i; j++)
          if (id_of[j] == id_of[i])
            fresh = 1'b0;
      end while (!fresh);
    end
    for (int i = 0; i < 64; i++)
      distance_of[i] = 24'($urandom % distances);
    for (int n = 0; n < count; n++) begin
      logic [55:0] key;
      int          slot;
      slot = $urandom % ids;
      key  = {distance_of[slot], id_of[slot]};
      if ($urandom % 20 == 0)
        key[55:32] = 24'($urandom % distances);
      offer_valid = 1'b1;
      offer_key   = key;
      ref_offer(key);
      @(negedge clk);
      offer_valid = 1'b0;
      offer_key   = 56'($urandom);
      if (n != count - 1)
        repeat (1 + $urandom % 3) @(negedge clk);
    end
  endtask

  task automatic finish_search(input logic [7:0] number);
    int done_before;
    int timeout;
    done_before = done_count;
    foreach (held[i])
      expected.push_back({number, held[i]});
    start_output = 1'b1;
    seq          = number;
    @(negedge clk);
    start_output = 1'b0;
    seq          = 8'($urandom);
    timeout = 0;
    while (done_count == done_before && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    if (done_count != done_before + 1 || expected.size() != 0) begin
      $display("ERROR search %0d ended with %0d results missing", number, expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors        = 0;
    duplicates    = 0;
    ties          = 0;
    rejects       = 0;
    done_count    = 0;
    ready_percent = 100;

    repeat (8) @(negedge clk);
    rst = 1'b0;

    // offer in the first cycle after reset, k of 1
    clear       = 1'b1;
    k           = 5'd1;
    offer_valid = 1'b0;
    @(negedge clk);
    clear       = 1'b0;
    ref_k = 1;
    make_offers(20, 8, 6);
    finish_search(8'd0);

    // k of 16 with fewer offers than k, then many
    begin_search(16);
    make_offers(5, 1000, 64);
    finish_search(8'd1);
    begin_search(16);
    make_offers(300, 50, 40);
    finish_search(8'd2);

    // every k, heavy ties and repeats, stalls on the port
    for (int search = 3; search < 400; search++) begin
      ready_percent = 20 + $urandom % 81;
      begin_search(1 + $urandom % 16);
      make_offers(1 + $urandom % 80, 1 + $urandom % 40, 2 + $urandom % 62);
      finish_search(8'(search));
    end

    // reset while results leave, then a search right after it
    ready_percent = 30;
    begin_search(16);
    make_offers(40, 100, 30);
    foreach (held[i])
      expected.push_back({8'd7, held[i]});
    start_output = 1'b1;
    seq          = 8'd7;
    @(negedge clk);
    start_output = 1'b0;
    repeat (3 + $urandom % 10) @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    expected.delete();
    rst = 1'b0;
    ready_percent = 100;
    begin_search(4);
    make_offers(30, 20, 10);
    finish_search(8'd8);

    $display("offers dropped as repeats %0d, as too large %0d, equal distances met %0d",
             duplicates, rejects, ties);
    if (duplicates < 100 || rejects < 100 || ties < 100) begin
      $display("ERROR too few repeats, rejects or ties");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS results_tb");
    else
      $display("BENCH FAIL results_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL results_tb (watchdog)");
    $finish;
  end

endmodule
