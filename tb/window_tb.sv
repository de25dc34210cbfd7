// ============================================================================
// window_tb.sv : rate window count against the model, responses at a fixed
//                short latency
// ============================================================================
//
// One run of tests/cases/window (tests/gen_window_cases.py) from a reset:
// the registers are written, and the queries are sent one at a time. Before
// each query and after its last result, WINDOW_CAND and WINDOW_CYCLES are
// read. The change of WINDOW_CAND must equal the model's count of the offers
// of expansions 2D to jlast - D (expected_window.hex, specification section
// 8), and a query with no window must leave WINDOW_CYCLES as it was. The
// result beats are compared with expected_results.hex, so that the search
// is the model's.
//
// The router accepts every request at once and returns the beats of each
// request in request order, one a cycle, the first +latency= cycles after
// the request (1 unless given); mem_rsp_ready and res_ready are not stalled
// by the bench. With the lists full and the vectors close behind, the first
// distance after the last non-void extraction is taken before the heap
// answers that extraction.
//
// Plusargs: +case=GRAPH/RUN (under tests/cases), +latency=N.
// The run ends with "BENCH PASS" or "BENCH FAIL" and $fatal on a failure.

`timescale 1ns/1ps

module window_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int  MEM_WORDS = 1 << 17;
  localparam int  MAX_QUERIES = 64;
  localparam int  MAX_RESULTS = 1024;

  localparam logic [11:0] A_WINDOW_CAND   = 12'h058;
  localparam logic [11:0] A_WINDOW_CYCLES = 12'h05C;
  localparam logic [11:0] A_QUERIES_DONE  = 12'h044;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic         qry_valid = 1'b0;
  logic         qry_ready;
  logic         qry_last = 1'b0;
  logic [255:0] qry_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic [47:0]  mem_req_data;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [8:0]   mem_rsp_tag = '0;
  logic [1:0]   mem_rsp_beat = '0;
  logic [255:0] mem_rsp_data = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  gse dut (.*);

  // clk_core at 1.25 ns and clk_cfg at twice that, rising together
  initial forever begin
    #(PERIOD_NS / 2.0);
    clk_cfg = ~clk_cfg;
    clk_core = 1'b1;
    #(PERIOD_NS / 2.0);
    clk_core = 1'b0;
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0d: %s", core_cycle, message);
  endfunction

  task automatic next_core();
    @(posedge clk_core);
    #(PERIOD_NS / 8.0);
  endtask

  task automatic next_cfg();
    @(posedge clk_cfg);
    #(PERIOD_NS / 8.0);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [255:0] memory [MEM_WORDS];
  logic [31:0]  params [16];
  logic [255:0] query_beats [2 * MAX_QUERIES];
  logic [31:0]  expected_window [MAX_QUERIES];
  logic [64:0]  expected_results [MAX_RESULTS];
  logic [31:0]  expected_counts [6];
  int           result_total = 0;

  string case_name = "";
  int    latency = 1;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string graph, run_dir;
    int    slash = -1;
    for (int i = 0; i < case_name.len(); i++)
      if (case_name[i] == "/") slash = i;
    if (slash < 0) begin
      $display("ERROR: +case=GRAPH/RUN is required");
      $display("BENCH FAIL");
      $fatal(1);
    end
    graph = {"tests/cases/", case_name.substr(0, slash - 1)};
    run_dir = {"tests/cases/", case_name};
    if (!file_exists({graph, "/memory.hex"}) || !file_exists({run_dir, "/params.hex"})
        || !file_exists({run_dir, "/queries.hex"}) || !file_exists({run_dir, "/expected_window.hex"})
        || !file_exists({run_dir, "/expected_results.hex"})
        || !file_exists({run_dir, "/expected_counts.hex"})) begin
      $display("ERROR: a file of case %s is missing", case_name);
      $display("BENCH FAIL");
      $fatal(1);
    end
    foreach (memory[i]) memory[i] = '0;
    foreach (expected_window[i]) expected_window[i] = '0;
    foreach (expected_results[i]) expected_results[i] = '0;
    foreach (expected_counts[i]) expected_counts[i] = '0;
    $readmemh({graph, "/memory.hex"}, memory);
    $readmemh({run_dir, "/params.hex"}, params);
    $readmemh({run_dir, "/queries.hex"}, query_beats);
    $readmemh({run_dir, "/expected_window.hex"}, expected_window);
    $readmemh({run_dir, "/expected_results.hex"}, expected_results);
    // The first count is the number of result beats of the run.
    $readmemh({run_dir, "/expected_counts.hex"}, expected_counts);
    result_total = int'(expected_counts[0]);
    if (result_total == 0 || result_total > MAX_RESULTS) begin
      $display("ERROR: case %s gives %0d result beats", case_name, result_total);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Router: in request order, first beat a fixed latency after the request
  // --------------------------------------------------------------------------

  typedef struct {
    longint      due;
    logic [8:0]  tag;
    int          beats;
    logic [36:0] address;
  } request_t;

  request_t pending_requests [$];
  int       beat_index = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending_requests.delete();
      beat_index = 0;
    end else begin
      // the beat offered in this cycle
      if (mem_rsp_valid && mem_rsp_ready) begin
        beat_index++;
        if (beat_index == pending_requests[0].beats) begin
          void'(pending_requests.pop_front());
          beat_index = 0;
        end
      end
      if (mem_req_valid && mem_req_ready) begin
        request_t request;
        request.due = core_cycle + longint'(latency);
        request.tag = mem_req_data[47:39];
        request.beats = int'(mem_req_data[38:37]) + 1;
        request.address = mem_req_data[36:0];
        if (request.address + 37'(request.beats) > 37'(MEM_WORDS))
          fail($sformatf("request outside the image: %h", mem_req_data));
        pending_requests.push_back(request);
      end
    end
  end

  // The beat for the next cycle, set after the edge
  always @(posedge clk_core) begin
    #(PERIOD_NS / 8.0);
    if (pending_requests.size() > 0 && pending_requests[0].due <= core_cycle) begin
      mem_rsp_valid = 1'b1;
      mem_rsp_tag = pending_requests[0].tag;
      mem_rsp_beat = 2'(beat_index);
      mem_rsp_data = memory[int'(pending_requests[0].address) + beat_index];
    end else begin
      mem_rsp_valid = 1'b0;
      mem_rsp_tag = '0;
      mem_rsp_beat = '0;
      mem_rsp_data = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int result_count = 0;
  int lasts_seen = 0;

  always @(posedge clk_core) begin
    if (core_rst_n && res_valid && res_ready) begin
      if (result_count >= result_total)
        fail($sformatf("result beat %0d is beyond the expected results", result_count));
      else if ({res_last, res_data} !== expected_results[result_count])
        fail($sformatf("result beat %0d: %h, expected %h", result_count,
                       {res_last, res_data}, expected_results[result_count]));
      result_count++;
      if (res_last) lasts_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done = 1'b0, w_done = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (s_axil_awready) aw_done = 1'b1;
      if (s_axil_wready) w_done = 1'b1;
      #(PERIOD_NS / 8.0);
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axil_bvalid) break;
    end
    #(PERIOD_NS / 8.0);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    forever begin
      @(posedge clk_cfg);
      if (s_axil_arready) break;
    end
    #(PERIOD_NS / 8.0);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axil_rvalid) break;
    end
    data = s_axil_rdata;
    #(PERIOD_NS / 8.0);
    s_axil_rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Queries
  // --------------------------------------------------------------------------

  task automatic send_beat(input logic [255:0] data, input logic last);
    qry_valid = 1'b1;
    qry_data = data;
    qry_last = last;
    forever begin
      @(posedge clk_core);
      if (qry_ready === 1'b1) break;
    end
    #(PERIOD_NS / 8.0);
    qry_valid = 1'b0;
    qry_last = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] cand_before, cand_after, cycles_before, cycles_after, done;
    int          queries;
    int          window_total = 0;
    int          expected_total = 0;
    longint      limit;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("latency=%d", latency));
    load_case();
    queries = int'(params[0]);
    $display("case %s, %0d queries, response latency %0d cycles", case_name, queries, latency);

    repeat (20) next_core();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // CONTROL to LIST_BASE_7 at 0x004 to 0x03C
    for (int r = 0; r < 15; r++)
      axil_write(12'(4 + 4 * r), params[r + 1]);

    limit = 0;
    while (qry_ready !== 1'b1) begin
      next_core();
      if (++limit > 1000) begin
        fail("qry_ready did not rise");
        break;
      end
    end

    for (int q = 0; q < queries && errors == 0; q++) begin
      axil_read(A_WINDOW_CAND, cand_before);
      axil_read(A_WINDOW_CYCLES, cycles_before);
      send_beat(query_beats[2 * q], 1'b0);
      send_beat(query_beats[2 * q + 1], 1'b1);
      limit = core_cycle + 2_000_000;
      while (lasts_seen <= q && core_cycle < limit) next_core();
      if (lasts_seen <= q) begin
        fail($sformatf("query %0d: no last result", q));
        break;
      end
      // QUERIES_DONE counts the query once its last result beat has left
      do axil_read(A_QUERIES_DONE, done); while (done != 32'(q + 1));
      axil_read(A_WINDOW_CAND, cand_after);
      axil_read(A_WINDOW_CYCLES, cycles_after);
      $display("query %0d: WINDOW_CAND +%0d, model %0d, WINDOW_CYCLES +%0d",
               q, cand_after - cand_before, expected_window[q], cycles_after - cycles_before);
      window_total += int'(cand_after - cand_before);
      expected_total += int'(expected_window[q]);
      if (cand_after - cand_before !== expected_window[q])
        fail($sformatf("query %0d: WINDOW_CAND rose by %0d, the model's window holds %0d offers",
                       q, cand_after - cand_before, expected_window[q]));
      if (expected_window[q] == 0 && cycles_after != cycles_before)
        fail($sformatf("query %0d has no window, but WINDOW_CYCLES rose by %0d",
                       q, cycles_after - cycles_before));
    end

    if (errors == 0 && result_count != result_total)
      fail($sformatf("%0d result beats, %0d expected", result_count, result_total));
    $display("window offers %0d, model %0d", window_total, expected_total);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
