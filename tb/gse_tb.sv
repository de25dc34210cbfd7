// ============================================================================
// gse_tb.sv : top-level self-checking testbench of gse
// ============================================================================

module gse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int MEMORY_WORDS        = 1 << 20;
  localparam int MAX_QUERIES         = 4096;
  localparam int MAX_RESULTS         = 1 << 16;
  localparam int MAX_VECTOR_REQUESTS = 1 << 19;
  localparam int MAX_LIST_REQUESTS   = 1 << 17;

  localparam int STALL_LIMIT   = 40000;
  localparam int QUIET_CYCLES  = 400;
  localparam int CLEAR_CYCLES  = 256;
  localparam int ERROR_LIMIT   = 20;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_EF             = 12'h008;
  localparam logic [11:0] REG_ENTRY_ID       = 12'h014;
  localparam logic [11:0] REG_STATUS         = 12'h040;
  localparam logic [11:0] REG_QUERIES_DONE   = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h4753_4501;

  // Counter index i is read at 0x044 + 4 i
  localparam int CNT_QUERIES_DONE   = 0;
  localparam int CNT_EXPANSIONS     = 1;
  localparam int CNT_CANDIDATES     = 2;
  localparam int CNT_VECTOR_FETCHES = 3;
  localparam int CNT_LIST_FETCHES   = 4;
  localparam int CNT_WINDOW_CAND    = 5;
  localparam int CNT_WINDOW_CYCLES  = 6;
  localparam int CNT_LAYER0_CYCLES  = 7;

  typedef logic [7:0][31:0] counters_t;

  // Read/write register i (1 to 15) sits at offset 4 i and is word i of
  // params.hex. Bits outside its field read as 0.
  function automatic logic [31:0] field_mask(input int index);
    case (index)
      1:       return 32'h0000_0001;
      2:       return 32'h0000_00FF;
      3:       return 32'h0000_001F;
      4:       return 32'h0000_03FF;
      6:       return 32'h0000_0007;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      2:       return 32'd32;
      3:       return 32'd10;
      4:       return 32'd128;
      default: return 32'd0;
    endcase
  endfunction

  function automatic string register_name(input int index);
    case (index)
      1:       return "CONTROL";
      2:       return "EF";
      3:       return "K";
      4:       return "MAX_EXPANSIONS";
      5:       return "ENTRY_ID";
      6:       return "MAX_LAYER";
      7:       return "VECTOR_BASE";
      default: return $sformatf("LIST_BASE_%0d", index - 8);
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      CNT_QUERIES_DONE:   return "QUERIES_DONE";
      CNT_EXPANSIONS:     return "EXPANSIONS";
      CNT_CANDIDATES:     return "CANDIDATES";
      CNT_VECTOR_FETCHES: return "VECTOR_FETCHES";
      CNT_LIST_FETCHES:   return "LIST_FETCHES";
      CNT_WINDOW_CAND:    return "WINDOW_CAND";
      CNT_WINDOW_CYCLES:  return "WINDOW_CYCLES";
      default:            return "LAYER0_CYCLES";
    endcase
  endfunction

  // ==========================================================================
  // Ports and design
  // ==========================================================================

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
  logic         res_ready = 1'b0;
  logic         res_last;
  logic [63:0]  res_data;

  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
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

  gse dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .qry_valid      (qry_valid),
    .qry_ready      (qry_ready),
    .qry_last       (qry_last),
    .qry_data       (qry_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_beat   (mem_rsp_beat),
    .mem_rsp_data   (mem_rsp_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns = 1.25;
  logic    cfg_rose = 1'b0;
  longint  core_cycle = 0;

  // Both clocks change in the same time step, so neither domain sees the other's
  // registers update ahead of its own edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_cfg = ~clk_cfg;
      cfg_rose = clk_cfg;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Random numbers and error reporting
  // ==========================================================================

  logic [31:0] random_state = 32'h1;
  string       test_name = "";
  int          errors = 0;
  bit          ending = 1'b0;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d test %s: %s", $realtime, core_cycle, test_name, message);
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // The synchronizers are modelled as the specification states them: two
  // stages after the pin. A handshake is forbidden at every edge at which the
  // second stage already holds the reset.
  logic core_sync1 = 1'b1, core_sync2 = 1'b1, core_pin_before = 1'b1, core_acted = 1'b0;
  logic cfg_sync1 = 1'b1, cfg_sync2 = 1'b1, cfg_pin_before = 1'b1, cfg_acted = 1'b0;

  always @(posedge clk_core) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    core_pin_before <= core_rst_n;
    if (!core_sync2) core_acted <= 1'b1;
  end

  always @(posedge clk_cfg) begin
    cfg_sync1 <= cfg_rst_n;
    cfg_sync2 <= cfg_sync1;
    cfg_pin_before <= cfg_rst_n;
    if (!cfg_sync2) cfg_acted <= 1'b1;
  end

  wire core_window = !core_sync2;
  wire cfg_window = !cfg_sync2;
  wire core_out_exempt = core_window || !core_acted;
  wire cfg_out_exempt = cfg_window || !cfg_acted;
  wire core_in_exempt = core_out_exempt || !core_rst_n || !core_pin_before;
  wire cfg_in_exempt = cfg_out_exempt || !cfg_rst_n || !cfg_pin_before;

  int core_clear_left = 0;

  always @(posedge clk_core) begin
    if (core_window) begin
      if (qry_ready !== 1'b0 || res_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0)
        fail($sformatf("core port open in core reset: qry_ready %b res_valid %b mem_req_valid %b mem_rsp_ready %b",
                       qry_ready, res_valid, mem_req_valid, mem_rsp_ready));
      core_clear_left = CLEAR_CYCLES;
    end else if (core_clear_left > 0) begin
      if (qry_ready !== 1'b0)
        fail($sformatf("qry_ready rose %0d cycles after the core reset, before the visited table clear",
                       CLEAR_CYCLES - core_clear_left));
      core_clear_left--;
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_window) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite port open in cfg reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  int violations [9];

  gse_tb_monitor #(.NAME("query"), .WIDTH(257)) query_monitor (
    .clk(clk_core), .exempt(core_in_exempt), .valid(qry_valid), .ready(qry_ready),
    .payload({qry_last, qry_data}), .violations(violations[0]));

  gse_tb_monitor #(.NAME("result"), .WIDTH(65)) result_monitor (
    .clk(clk_core), .exempt(core_out_exempt), .valid(res_valid), .ready(res_ready),
    .payload({res_last, res_data}), .violations(violations[1]));

  gse_tb_monitor #(.NAME("fetch request"), .WIDTH(48)) request_monitor (
    .clk(clk_core), .exempt(core_out_exempt), .valid(mem_req_valid), .ready(mem_req_ready),
    .payload(mem_req_data), .violations(violations[2]));

  gse_tb_monitor #(.NAME("fetch response"), .WIDTH(267)) response_monitor (
    .clk(clk_core), .exempt(core_in_exempt), .valid(mem_rsp_valid), .ready(mem_rsp_ready),
    .payload({mem_rsp_tag, mem_rsp_beat, mem_rsp_data}), .violations(violations[3]));

  gse_tb_monitor #(.NAME("write address"), .WIDTH(15)) aw_monitor (
    .clk(clk_cfg), .exempt(cfg_in_exempt), .valid(s_axil_awvalid), .ready(s_axil_awready),
    .payload({s_axil_awprot, s_axil_awaddr}), .violations(violations[4]));

  gse_tb_monitor #(.NAME("write data"), .WIDTH(36)) w_monitor (
    .clk(clk_cfg), .exempt(cfg_in_exempt), .valid(s_axil_wvalid), .ready(s_axil_wready),
    .payload({s_axil_wstrb, s_axil_wdata}), .violations(violations[5]));

  gse_tb_monitor #(.NAME("write response"), .WIDTH(2)) b_monitor (
    .clk(clk_cfg), .exempt(cfg_out_exempt), .valid(s_axil_bvalid), .ready(s_axil_bready),
    .payload(s_axil_bresp), .violations(violations[6]));

  gse_tb_monitor #(.NAME("read address"), .WIDTH(15)) ar_monitor (
    .clk(clk_cfg), .exempt(cfg_in_exempt), .valid(s_axil_arvalid), .ready(s_axil_arready),
    .payload({s_axil_arprot, s_axil_araddr}), .violations(violations[7]));

  gse_tb_monitor #(.NAME("read data"), .WIDTH(34)) r_monitor (
    .clk(clk_cfg), .exempt(cfg_out_exempt), .valid(s_axil_rvalid), .ready(s_axil_rready),
    .payload({s_axil_rresp, s_axil_rdata}), .violations(violations[8]));

  function automatic int total_errors();
    int total = errors;
    foreach (violations[i]) total += violations[i];
    return total;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        cases_root = "tests/cases";
  string        case_name = "";
  string        loaded_graph = "";

  logic [255:0] memory                 [0:MEMORY_WORDS-1];
  logic [31:0]  params                 [0:15];
  logic [255:0] query_beats            [0:2*MAX_QUERIES-1];
  logic [64:0]  expected_results       [0:MAX_RESULTS-1];
  logic [47:0]  expected_vector        [0:MAX_VECTOR_REQUESTS-1];
  logic [47:0]  expected_list          [0:MAX_LIST_REQUESTS-1];
  logic [31:0]  expected_counts        [0:5];
  logic [31:0]  expected_query_counts  [0:3*MAX_QUERIES-1];

  // Cumulative ends of each query in the expected sequences
  int query_result_end [MAX_QUERIES];
  int query_vector_end [MAX_QUERIES];
  int query_list_end   [MAX_QUERIES];

  int  case_queries = 0;
  int  result_total = 0;
  int  vector_total = 0;
  int  list_total = 0;

  function automatic bit file_exists(input string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic string graph_of(input string name);
    for (int i = 0; i < name.len(); i++)
      if (name.getc(i) == "/") return name.substr(0, i - 1);
    return name;
  endfunction

  // A missing or short file ends the run, because no check can stand without it.
  task automatic load_case(input string name);
    string directory = {cases_root, "/", name};
    string graph = graph_of(name);
    string files [7] = '{"params.hex", "queries.hex", "expected_results.hex",
                         "expected_vector_requests.hex", "expected_list_requests.hex",
                         "expected_counts.hex", "expected_query_counts.hex"};
    int sum_results, sum_vectors, sum_lists;

    case_name = name;
    foreach (files[i])
      if (!file_exists({directory, "/", files[i]})) begin
        fail($sformatf("case file %s/%s is missing", directory, files[i]));
        end_run();
      end
    if (!file_exists({cases_root, "/", graph, "/memory.hex"})) begin
      fail($sformatf("graph file %s/%s/memory.hex is missing", cases_root, graph));
      end_run();
    end

    foreach (params[i]) params[i] = 'x;
    foreach (expected_counts[i]) expected_counts[i] = 'x;
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/expected_counts.hex"}, expected_counts);
    if ($isunknown(params[0]) || params[0] == 0 || params[0] > MAX_QUERIES) begin
      fail($sformatf("case %s has an unusable query count %h", name, params[0]));
      end_run();
    end

    case_queries = int'(params[0]);

    $readmemh({directory, "/queries.hex"}, query_beats);
    $readmemh({directory, "/expected_query_counts.hex"}, expected_query_counts);
    $readmemh({directory, "/expected_results.hex"}, expected_results);
    $readmemh({directory, "/expected_vector_requests.hex"}, expected_vector);
    $readmemh({directory, "/expected_list_requests.hex"}, expected_list);

    sum_results = 0;
    sum_vectors = 0;
    sum_lists = 0;
    for (int q = 0; q < case_queries; q++) begin
      if ($isunknown({expected_query_counts[3*q], expected_query_counts[3*q+1], expected_query_counts[3*q+2]}) ||
          $isunknown({query_beats[2*q], query_beats[2*q+1]})) begin
        fail($sformatf("case %s is short of query %0d", name, q));
        end_run();
      end
      sum_results += int'(expected_query_counts[3*q]);
      sum_vectors += int'(expected_query_counts[3*q+1]);
      sum_lists += int'(expected_query_counts[3*q+2]);
      query_result_end[q] = sum_results;
      query_vector_end[q] = sum_vectors;
      query_list_end[q] = sum_lists;
    end

    if ($isunknown({expected_counts[0], expected_counts[1], expected_counts[2]}) ||
        sum_results != int'(expected_counts[0]) || sum_vectors != int'(expected_counts[1]) ||
        sum_lists != int'(expected_counts[2])) begin
      fail($sformatf("case %s: per-query counts (%0d %0d %0d) disagree with expected_counts (%h %h %h)",
                     name, sum_results, sum_vectors, sum_lists,
                     expected_counts[0], expected_counts[1], expected_counts[2]));
      end_run();
    end
    if (sum_results > MAX_RESULTS || sum_vectors > MAX_VECTOR_REQUESTS || sum_lists > MAX_LIST_REQUESTS) begin
      fail($sformatf("case %s is larger than the testbench arrays", name));
      end_run();
    end

    result_total = sum_results;
    vector_total = sum_vectors;
    list_total = sum_lists;
    for (int i = 0; i < result_total; i++)
      if ($isunknown(expected_results[i])) begin
        fail($sformatf("case %s: expected result %0d is missing", name, i));
        end_run();
      end
    for (int i = 0; i < vector_total; i++)
      if ($isunknown(expected_vector[i])) begin
        fail($sformatf("case %s: expected vector request %0d is missing", name, i));
        end_run();
      end
    for (int i = 0; i < list_total; i++)
      if ($isunknown(expected_list[i])) begin
        fail($sformatf("case %s: expected list request %0d is missing", name, i));
        end_run();
      end

    if (graph != loaded_graph) begin
      $readmemh({cases_root, "/", graph, "/memory.hex"}, memory);
      loaded_graph = graph;
    end

    $display("case %s: %0d queries, %0d results, %0d vector and %0d list requests",
             name, case_queries, result_total, vector_total, list_total);
  endtask

  // ==========================================================================
  // Check state
  // ==========================================================================

  bit  checking = 1'b0;
  bit  interrupted = 1'b0;

  int  result_index = 0;
  int  vector_index = 0;
  int  list_index = 0;
  int  case_queries_done = 0;
  int  upper_vector_fetches = 0;

  // Counts since the last core reset, which restarts slots and query numbers
  int  answered_since_reset = 0;
  int  vector_since_reset = 0;
  int  list_since_reset = 0;

  int  seq_base = 0;
  int  vector_slot_base = 0;
  int  list_slot_base = 0;
  int  k_effective = 16;

  // Cycle of the last transfer on any port, and on the engine's own ports
  longint last_transfer_cycle = 0;
  longint last_core_transfer_cycle = 0;

  task automatic begin_checking();
    int k = int'(params[3][4:0]);
    k_effective = k == 0 ? 1 : (k > 16 ? 16 : k);
    result_index = 0;
    vector_index = 0;
    list_index = 0;
    case_queries_done = 0;
    upper_vector_fetches = 0;
    seq_base = answered_since_reset;
    vector_slot_base = vector_since_reset;
    list_slot_base = list_since_reset;
    interrupted = 1'b0;
    last_core_transfer_cycle = core_cycle;
    checking = 1'b1;
  endtask

  always @(posedge clk_core) begin
    if (core_window) begin
      answered_since_reset = 0;
      vector_since_reset = 0;
      list_since_reset = 0;
    end
  end

  // ==========================================================================
  // Result checker
  // ==========================================================================

  int          query_beat_count = 0;
  logic [55:0] previous_key;
  logic [7:0]  current_seq;
  logic [31:0] query_ids [16];
  int          result_stall_percent = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n || core_window) res_ready <= 1'b1;
    else res_ready <= !chance(result_stall_percent);
  end

  always @(posedge clk_core) begin
    if (core_window) query_beat_count = 0;
    if (res_valid === 1'b1 && res_ready === 1'b1 && !core_out_exempt) begin
      last_core_transfer_cycle = core_cycle;
      check_result(res_last, res_data);
    end
  end

  function automatic void check_result(input logic last, input logic [63:0] data);
    logic [64:0] expected;
    logic [7:0]  seq = data[63:56];
    logic [55:0] key = data[55:0];

    // Framing on its own
    if (query_beat_count == 0 && seq != 8'(answered_since_reset))
      fail($sformatf("result seq %0d, expected query number %0d", seq, answered_since_reset % 256));
    if (query_beat_count > 0 && seq != current_seq)
      fail($sformatf("result seq changed from %0d to %0d inside a query", current_seq, seq));
    if (query_beat_count > 0 && key <= previous_key)
      fail($sformatf("result key %h not above the previous %h in query %0d", key, previous_key, seq));
    for (int i = 0; i < query_beat_count && i < 16; i++)
      if (query_ids[i] == data[31:0])
        fail($sformatf("result id %h repeated in query %0d", data[31:0], seq));
    if (query_beat_count >= k_effective)
      fail($sformatf("query %0d returns more than k = %0d results", seq, k_effective));
    if (query_beat_count < 16) query_ids[query_beat_count] = data[31:0];
    previous_key = key;
    current_seq = seq;
    query_beat_count++;

    // Against the reference model
    if (!checking) begin
      fail($sformatf("result beat %h with no case running", data));
    end else if (result_index >= result_total) begin
      if (!interrupted) fail($sformatf("result beat %h beyond the %0d expected", data, result_total));
    end else begin
      expected = expected_results[result_index];
      expected[63:56] = expected[63:56] + 8'(seq_base);
      if ({last, data} !== expected)
        fail($sformatf("case %s result %0d: expected last %b data %h, seen last %b data %h",
                       case_name, result_index, expected[64], expected[63:0], last, data));
      result_index++;
    end

    if (last === 1'b1) begin
      answered_since_reset++;
      query_beat_count = 0;
      if (checking) case_queries_done++;
    end
  endfunction

  // ==========================================================================
  // Request checker
  // ==========================================================================

  always @(posedge clk_core) begin
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1 && !core_out_exempt) begin
      last_core_transfer_cycle = core_cycle;
      check_request(mem_req_data);
    end
  end

  function automatic int list_layer(input logic [36:0] address);
    int layer = 0;
    logic [36:0] best = '0;
    for (int l = 0; l <= int'(params[6][2:0]); l++) begin
      logic [36:0] base = {params[8+l], 5'd0};
      if (base <= address && (l == 0 || base >= best)) begin
        layer = l;
        best = base;
      end
    end
    return layer;
  endfunction

  function automatic int list_entries(input logic [36:0] address);
    int count = 0;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 8; i++)
        if (memory[address[19:0] + 20'(b)][32*i +: 32] != 32'hFFFF_FFFF) count++;
    return count;
  endfunction

  function automatic void check_request(input logic [47:0] request);
    logic [8:0]  tag = request[47:39];
    logic [1:0]  beats = request[38:37];
    logic [36:0] address = request[36:0];
    logic [47:0] expected;

    if (address >= 37'(MEMORY_WORDS) || address + 37'(beats) >= 37'(MEMORY_WORDS))
      fail($sformatf("request %h reads at or above 2^20 units", request));

    if (!tag[8]) begin
      if (beats != 2'd1)
        fail($sformatf("vector request %h does not ask for two beats", request));
      if (tag[7:0] != 8'(vector_since_reset))
        fail($sformatf("vector request %h uses slot %0d, expected %0d", request, tag[7:0], vector_since_reset % 256));
      if (!checking) begin
        fail($sformatf("vector request %h with no case running", request));
      end else if (vector_index >= vector_total) begin
        if (!interrupted) fail($sformatf("vector request %h beyond the %0d expected", request, vector_total));
      end else begin
        expected = expected_vector[vector_index];
        expected[46:39] = expected[46:39] + 8'(vector_slot_base);
        if (request !== expected)
          fail($sformatf("case %s vector request %0d: expected %h, seen %h",
                         case_name, vector_index, expected, request));
        vector_index++;
      end
      vector_since_reset++;
    end else begin
      if (beats != 2'd3)
        fail($sformatf("list request %h does not ask for four beats", request));
      if (tag[7:4] != 4'd0)
        fail($sformatf("list request %h has tag bits 7:4 set", request));
      if (tag[3:0] != 4'(list_since_reset))
        fail($sformatf("list request %h uses slot %0d, expected %0d", request, tag[3:0], list_since_reset % 16));
      if (!checking) begin
        fail($sformatf("list request %h with no case running", request));
      end else if (list_index >= list_total) begin
        if (!interrupted) fail($sformatf("list request %h beyond the %0d expected", request, list_total));
      end else begin
        expected = expected_list[list_index];
        expected[42:39] = expected[42:39] + 4'(list_slot_base);
        if (request !== expected)
          fail($sformatf("case %s list request %0d: expected %h, seen %h",
                         case_name, list_index, expected, request));
        list_index++;
      end
      if (checking && address < 37'(MEMORY_WORDS - 4) && list_layer(address) > 0)
        upper_vector_fetches += list_entries(address);
      list_since_reset++;
    end
  endfunction

  // ==========================================================================
  // Port trace
  // ==========================================================================

  typedef logic [116:0] port_sample_t;

  bit           trace_on = 1'b0;
  port_sample_t trace [$];

  // Payloads are taken only while valid, because the registers behind them
  // keep whatever they held before a reset.
  always @(posedge clk_core)
    if (trace_on)
      trace.push_back({qry_ready, res_valid, res_valid ? {res_last, res_data} : 65'd0,
                       mem_req_valid, mem_req_valid ? mem_req_data : 48'd0, mem_rsp_ready});

  // ==========================================================================
  // Memory model
  // ==========================================================================

  typedef struct packed {
    logic [8:0]  tag;
    logic [1:0]  beat;
    logic [19:0] address;
  } pending_beat_t;

  localparam int WHEEL_SLOTS = 4096;

  pending_beat_t wheel [WHEEL_SLOTS][$];
  pending_beat_t due_beats [$];
  int            tag_beats_left [512];
  int            beats_in_flight = 0;
  bit            response_busy = 1'b0;
  int            request_stall_percent = 0;
  int            response_gap_percent = 0;
  int            latency_min = 80;
  int            latency_max = 160;
  bit            responses_in_order = 1'b0;

  // List latency of its own (unused while list_latency_max is negative) and
  // a share of requests with a long latency
  int            list_latency_min = -1;
  int            list_latency_max = -1;
  int            long_latency_percent = 0;
  int            long_latency_min = 1000;
  int            long_latency_max = 2500;

  // List tags in request order while they owe beats, and the list beats
  // delivered while the list still owes beats and an older list is not in
  int            list_order [$];
  int            waiting_list_beats = 0;

  task automatic flush_memory();
    foreach (wheel[i]) wheel[i].delete();
    due_beats.delete();
    foreach (tag_beats_left[i]) tag_beats_left[i] = 0;
    beats_in_flight = 0;
    response_busy = 1'b0;
    list_order.delete();
  endtask

  // The router is reset with core_rst_n, so everything in flight is dropped at
  // the pin and requests taken while the pin is low get no response.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_memory();
      mem_rsp_valid <= 1'b0;
      mem_req_ready <= !chance(request_stall_percent);
    end else begin
      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        last_core_transfer_cycle = core_cycle;
        if (tag_beats_left[mem_rsp_tag] <= 0)
          fail($sformatf("testbench delivered an unrequested beat on tag %h", mem_rsp_tag));
        tag_beats_left[mem_rsp_tag]--;
        beats_in_flight--;
        response_busy = 1'b0;
        if (mem_rsp_tag[8]) note_list_beat(int'(mem_rsp_tag));
      end

      if (mem_req_valid === 1'b1 && mem_req_ready && !core_out_exempt && !$isunknown(mem_req_data))
        schedule_request(mem_req_data);

      while (wheel[int'(core_cycle % longint'(WHEEL_SLOTS))].size() > 0)
        due_beats.push_back(wheel[int'(core_cycle % longint'(WHEEL_SLOTS))].pop_front());

      if (!response_busy) begin
        if (due_beats.size() > 0 && !chance(response_gap_percent)) begin
          automatic pending_beat_t next;
          if (responses_in_order) begin
            next = due_beats.pop_front();
          end else begin
            automatic int pick = random_range(0, due_beats.size() - 1);
            next = due_beats[pick];
            due_beats[pick] = due_beats[due_beats.size() - 1];
            void'(due_beats.pop_back());
          end
          mem_rsp_valid <= 1'b1;
          mem_rsp_tag <= next.tag;
          mem_rsp_beat <= next.beat;
          mem_rsp_data <= memory[next.address + 20'(next.beat)];
          response_busy = 1'b1;
        end else begin
          mem_rsp_valid <= 1'b0;
          mem_rsp_tag <= 9'(random32());
          mem_rsp_beat <= 2'(random32());
          mem_rsp_data <= random256();
        end
      end

      mem_req_ready <= !chance(request_stall_percent);
    end
  end

  function automatic void note_list_beat(input int tag);
    if (tag_beats_left[tag] > 0 && list_order.size() > 0 && list_order[0] != tag)
      waiting_list_beats++;
    foreach (list_order[i])
      if (list_order[i] == tag && tag_beats_left[tag] == 0) begin
        list_order.delete(i);
        break;
      end
  endfunction

  function automatic void schedule_request(input logic [47:0] request);
    logic [8:0]  tag = request[47:39];
    int          beats = int'(request[38:37]) + 1;
    int          latency;
    int          due;

    if (tag[8] && list_latency_max >= 0) latency = random_range(list_latency_min, list_latency_max);
    else latency = random_range(latency_min, latency_max);
    if (long_latency_percent > 0 && chance(long_latency_percent))
      latency = random_range(long_latency_min, long_latency_max);
    due = int'((core_cycle + longint'(latency)) % longint'(WHEEL_SLOTS));
    if (tag[8]) list_order.push_back(int'(tag));

    if (tag_beats_left[tag] != 0)
      fail($sformatf("request %h reuses tag %h with %0d beats still to come", request, tag, tag_beats_left[tag]));
    tag_beats_left[tag] += beats;
    beats_in_flight += beats;
    for (int b = 0; b < beats; b++)
      wheel[due].push_back('{tag: tag, beat: 2'(b), address: request[19:0]});
  endfunction

  // ==========================================================================
  // Drive timing
  // ==========================================================================

  // Procedural drivers sample the ports at the clock edge and change their
  // outputs an eighth of a cycle later. A change made at the edge itself is
  // seen by the design at that same edge in some simulators.
  task automatic settle();
    #(period_ns / 8.0);
  endtask

  task automatic next_core();
    @(posedge clk_core);
    settle();
  endtask

  task automatic next_cfg();
    @(posedge clk_cfg);
    settle();
  endtask

  // ==========================================================================
  // Query driver
  // ==========================================================================

  bit query_abort = 1'b0;
  int query_gap_percent = 0;
  int extra_beat_percent = 0;

  task automatic send_query_beat(input logic [255:0] data, input logic last, input bit at_once, output bit taken);
    bit ready_seen;
    taken = 1'b0;
    if (!at_once && chance(query_gap_percent)) begin
      qry_valid = 1'b0;
      repeat (random_range(1, 6)) next_core();
    end
    if (query_abort) return;
    qry_valid = 1'b1;
    qry_data = data;
    qry_last = last;
    forever begin
      @(posedge clk_core);
      ready_seen = qry_ready === 1'b1;
      settle();
      if (ready_seen) begin
        taken = 1'b1;
        break;
      end
      if (query_abort) break;
    end
  endtask

  // The query whose number is pause_at stops after its first beat, so that a
  // reset can fall between the two beats.
  task automatic send_queries(input int first, input int count, input bit at_once, input int pause_at);
    bit taken;
    for (int q = first; q < first + count; q++) begin
      if (!(at_once && q == first) && chance(extra_beat_percent)) begin
        // a second beat with no first beat held, which must be dropped
        send_query_beat(random256(), 1'b1, 1'b0, taken);
        if (!taken) return;
      end
      if (!(at_once && q == first) && chance(extra_beat_percent)) begin
        // a first beat that the query's own first beat must replace
        send_query_beat(random256(), 1'b0, 1'b0, taken);
        if (!taken) return;
      end
      send_query_beat(query_beats[2*q], 1'b0, at_once && q == first, taken);
      if (!taken) return;
      if (q == pause_at) begin
        qry_valid = 1'b0;
        return;
      end
      send_query_beat(query_beats[2*q+1], 1'b1, 1'b0, taken);
      if (!taken) return;
    end
    qry_valid = 1'b0;
  endtask

  task automatic wait_query_done(input int query);
    while (case_queries_done <= query) next_core();
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axil_write_busy = 1'b0;
  bit axil_read_busy = 1'b0;
  bit axil_stall = 1'b0;

  always @(posedge clk_core) begin
    if (qry_valid && qry_ready === 1'b1) last_core_transfer_cycle = core_cycle;
    if (last_core_transfer_cycle > last_transfer_cycle) last_transfer_cycle = last_core_transfer_cycle;
  end

  always @(posedge clk_cfg) begin
    if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1) ||
        (s_axil_bvalid === 1'b1 && s_axil_bready) || (s_axil_arvalid && s_axil_arready === 1'b1) ||
        (s_axil_rvalid === 1'b1 && s_axil_rready))
      last_transfer_cycle = core_cycle;
  end

  // The address and data phases start in a random order and the response is
  // taken after a random wait. A cfg reset ends the transfer and leaves done
  // at 0.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit at_once, output bit done);
    int       aw_wait, w_wait, b_wait;
    bit       aw_done, w_done, aw_seen, w_seen, b_seen, pin;
    logic [1:0] response;

    while (axil_write_busy) next_cfg();
    axil_write_busy = 1'b1;
    done = 1'b0;
    case (at_once ? 0 : random_range(0, 2))
      0:       begin aw_wait = 0; w_wait = 0; end
      1:       begin aw_wait = 0; w_wait = random_range(1, 3); end
      default: begin aw_wait = random_range(1, 3); w_wait = 0; end
    endcase
    b_wait = axil_stall ? random_range(0, 3) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;

    if (cfg_rst_n) begin
      if (aw_wait == 0) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
        s_axil_awprot = 3'(random32());
      end
      if (w_wait == 0) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
      end

      while (!(aw_done && w_done)) begin
        @(posedge clk_cfg);
        pin = cfg_rst_n;
        aw_seen = s_axil_awvalid && s_axil_awready === 1'b1;
        w_seen = s_axil_wvalid && s_axil_wready === 1'b1;
        settle();
        if (!pin) break;
        if (aw_seen) begin
          aw_done = 1'b1;
          s_axil_awvalid = 1'b0;
        end else if (!aw_done && !s_axil_awvalid) begin
          aw_wait--;
          if (aw_wait <= 0) begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = address;
            s_axil_awprot = 3'(random32());
          end
        end
        if (w_seen) begin
          w_done = 1'b1;
          s_axil_wvalid = 1'b0;
        end else if (!w_done && !s_axil_wvalid) begin
          w_wait--;
          if (w_wait <= 0) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = strobe;
          end
        end
      end

      if (aw_done && w_done) begin
        if (b_wait == 0) s_axil_bready = 1'b1;
        forever begin
          @(posedge clk_cfg);
          pin = cfg_rst_n;
          b_seen = s_axil_bready && s_axil_bvalid === 1'b1;
          response = s_axil_bresp;
          settle();
          if (!pin) break;
          if (b_seen) begin
            if (response !== 2'b00) fail($sformatf("write to %h answered %b", address, response));
            done = 1'b1;
            s_axil_bready = 1'b0;
            break;
          end
          if (!s_axil_bready) begin
            b_wait--;
            if (b_wait <= 0) s_axil_bready = 1'b1;
          end
        end
      end
    end

    if (!done) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
    end
    axil_write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int         r_wait;
    bit         ar_seen, r_seen, pin;
    logic [1:0] response;
    logic [31:0] value;

    while (axil_read_busy) next_cfg();
    axil_read_busy = 1'b1;
    done = 1'b0;
    data = 'x;
    r_wait = axil_stall ? random_range(0, 3) : 0;

    if (cfg_rst_n) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
      s_axil_arprot = 3'(random32());
      forever begin
        @(posedge clk_cfg);
        pin = cfg_rst_n;
        ar_seen = s_axil_arvalid && s_axil_arready === 1'b1;
        settle();
        if (!pin) break;
        if (ar_seen) begin
          s_axil_arvalid = 1'b0;
          break;
        end
      end

      if (s_axil_arvalid == 1'b0 && pin) begin
        if (r_wait == 0) s_axil_rready = 1'b1;
        forever begin
          @(posedge clk_cfg);
          pin = cfg_rst_n;
          r_seen = s_axil_rready && s_axil_rvalid === 1'b1;
          response = s_axil_rresp;
          value = s_axil_rdata;
          settle();
          if (!pin) break;
          if (r_seen) begin
            if (response !== 2'b00) fail($sformatf("read of %h answered %b", address, response));
            data = value;
            done = 1'b1;
            s_axil_rready = 1'b0;
            break;
          end
          if (!s_axil_rready) begin
            r_wait--;
            if (r_wait <= 0) s_axil_rready = 1'b1;
          end
        end
      end
    end

    if (!done) begin
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
    axil_read_busy = 1'b0;
  endtask

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  logic [31:0] programmed [1:15];

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit done;
    axil_write(address, value, 4'hF, 1'b0, done);
    if (!done) fail($sformatf("write of %h to %h did not complete", value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit done;
    axil_read(address, value, done);
    if (!done) fail($sformatf("read of %h did not complete", address));
    else if ($isunknown(value)) fail($sformatf("read of %h returned %h", address, value));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== (expected & mask))
      fail($sformatf("%s at %h: expected %h, read %h", what, address, expected & mask, value));
  endtask

  // The alternative form sets bits outside each field and uses 0 for a field
  // of 1 and 31 for a k of 16, which the specification takes as equal.
  function automatic logic [31:0] alternative_value(input int index, input logic [31:0] value);
    logic [31:0] field = value & field_mask(index);
    case (index)
      2, 4:    if (field == 1) field = 0;
      3:       if (field == 1) field = 0; else if (field == 16) field = 31;
      default: ;
    endcase
    return field | (~field_mask(index) & random32());
  endfunction

  task automatic program_registers(input bit alternative);
    for (int i = 1; i <= 15; i++) begin
      programmed[i] = alternative ? alternative_value(i, params[i]) : params[i];
      write_register(12'(4 * i), programmed[i]);
    end
    check_programmed_registers("programmed register");
  endtask

  task automatic check_programmed_registers(input string what);
    for (int i = 1; i <= 15; i++)
      expect_register(12'(4 * i), field_mask(i), programmed[i], {what, " ", register_name(i)});
  endtask

  task automatic check_reset_registers();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    for (int i = 1; i <= 15; i++)
      expect_register(12'(4 * i), 32'hFFFF_FFFF, reset_value(i), {"reset value of ", register_name(i)});
  endtask

  task automatic read_counters(output counters_t counters);
    for (int i = 0; i < 8; i++) read_register(12'(REG_QUERIES_DONE + 4 * i), counters[i]);
  endtask

  task automatic check_idle_status();
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS while idle");
  endtask

  task automatic check_zero_counters();
    counters_t counters;
    read_counters(counters);
    for (int i = 0; i < 8; i++)
      if (counters[i] !== 32'h0) fail($sformatf("%s reads %h after a core reset", counter_name(i), counters[i]));
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic wait_case_done();
    while (!(result_index >= result_total && vector_index >= vector_total && list_index >= list_total &&
             beats_in_flight == 0))
      next_core();
    repeat (QUIET_CYCLES) next_core();
    if (beats_in_flight != 0) fail($sformatf("%0d response beats still in flight after the case", beats_in_flight));
    foreach (tag_beats_left[i])
      if (tag_beats_left[i] != 0) fail($sformatf("tag %h still owes %0d beats", i, tag_beats_left[i]));
    if (result_index != result_total || vector_index != vector_total || list_index != list_total)
      fail($sformatf("case %s ended at result %0d of %0d, vector request %0d of %0d, list request %0d of %0d",
                     case_name, result_index, result_total, vector_index, vector_total, list_index, list_total));
    if (case_queries_done != case_queries)
      fail($sformatf("case %s answered %0d of %0d queries", case_name, case_queries_done, case_queries));
    checking = 1'b0;
  endtask

  // The own counts of requests and layer-0 fetches cover every repeat of the
  // case; upper_vector_fetches holds the sum of the repeats.
  task automatic check_counters(input counters_t first_counts, input counters_t last_counts, input longint cycles,
                                input int repeats);
    counters_t delta;
    int        layer0_fetches = repeats * vector_total - upper_vector_fetches;
    if (int'(params[6][2:0]) > 0) layer0_fetches -= repeats * case_queries;
    for (int i = 0; i < 8; i++) delta[i] = last_counts[i] - first_counts[i];

    if (delta[CNT_QUERIES_DONE] != 32'(repeats * case_queries))
      fail($sformatf("QUERIES_DONE rose by %0d, expected %0d", delta[CNT_QUERIES_DONE], repeats * case_queries));
    if (delta[CNT_VECTOR_FETCHES] != 32'(repeats * vector_total))
      fail($sformatf("VECTOR_FETCHES rose by %0d, %0d requests seen", delta[CNT_VECTOR_FETCHES], repeats * vector_total));
    if (delta[CNT_LIST_FETCHES] != 32'(repeats * list_total))
      fail($sformatf("LIST_FETCHES rose by %0d, %0d requests seen", delta[CNT_LIST_FETCHES], repeats * list_total));
    if (delta[CNT_CANDIDATES] != 32'(layer0_fetches))
      fail($sformatf("CANDIDATES rose by %0d, %0d layer-0 vector fetches seen", delta[CNT_CANDIDATES], layer0_fetches));
    if (delta[CNT_EXPANSIONS] != 32'(repeats) * expected_counts[3])
      fail($sformatf("EXPANSIONS rose by %0d, expected %0d", delta[CNT_EXPANSIONS], 32'(repeats) * expected_counts[3]));
    if (delta[CNT_CANDIDATES] != 32'(repeats) * expected_counts[4])
      fail($sformatf("CANDIDATES rose by %0d, expected %0d", delta[CNT_CANDIDATES], 32'(repeats) * expected_counts[4]));
    if (delta[CNT_QUERIES_DONE] != 32'(repeats) * expected_counts[5])
      fail($sformatf("QUERIES_DONE rose by %0d, expected %0d", delta[CNT_QUERIES_DONE], 32'(repeats) * expected_counts[5]));
    if (delta[CNT_WINDOW_CAND] > delta[CNT_CANDIDATES])
      fail($sformatf("WINDOW_CAND rose by %0d, above CANDIDATES %0d", delta[CNT_WINDOW_CAND], delta[CNT_CANDIDATES]));
    if (delta[CNT_WINDOW_CYCLES] > delta[CNT_LAYER0_CYCLES])
      fail($sformatf("WINDOW_CYCLES rose by %0d, above LAYER0_CYCLES %0d",
                     delta[CNT_WINDOW_CYCLES], delta[CNT_LAYER0_CYCLES]));
    if (longint'(delta[CNT_LAYER0_CYCLES]) > cycles)
      fail($sformatf("LAYER0_CYCLES rose by %0d in %0d cycles", delta[CNT_LAYER0_CYCLES], cycles));
  endtask

  // Runs other than the workload name their figures after the case
  string figure_prefix = "";

  task automatic print_figures(input counters_t first_counts, input counters_t last_counts);
    real candidates = real'(last_counts[CNT_CANDIDATES] - first_counts[CNT_CANDIDATES]);
    real expansions = real'(last_counts[CNT_EXPANSIONS] - first_counts[CNT_EXPANSIONS]);
    real window_cand = real'(last_counts[CNT_WINDOW_CAND] - first_counts[CNT_WINDOW_CAND]);
    real window_cycles = real'(last_counts[CNT_WINDOW_CYCLES] - first_counts[CNT_WINDOW_CYCLES]);
    real layer0_cycles = real'(last_counts[CNT_LAYER0_CYCLES] - first_counts[CNT_LAYER0_CYCLES]);
    real mean_new;

    if (window_cycles == 0 || layer0_cycles == 0 || expansions == 0) begin
      fail("the workload left a rate counter at zero");
      return;
    end
    mean_new = candidates / expansions;
    $display("%s: %0.0f candidates, %0.0f expansions, %0.0f window candidates in %0.0f window cycles, %0.0f layer-0 cycles",
             figure_prefix == "" ? "workload" : case_name,
             candidates, expansions, window_cand, window_cycles, layer0_cycles);
    $display("FIGURE %smcand_per_s %0.1f", figure_prefix, 800.0 * window_cand / window_cycles);
    $display("FIGURE %sport_mcand_per_s %0.1f", figure_prefix, 800.0 * candidates / layer0_cycles);
    $display("FIGURE %sport_bound_mcand_per_s %0.1f", figure_prefix, 800.0 * mean_new / (2.0 * mean_new + 4.0));
    $display("FIGURE %smean_new_neighbors %0.2f", figure_prefix, mean_new);
  endtask

  // A whole case: program, count, send every query back to back, and compare.
  task automatic run_case(input string name, input bit figures);
    counters_t first_counts, last_counts;
    longint    start_cycle;

    load_case(name);
    next_cfg();
    program_registers(1'b0);
    read_counters(first_counts);
    start_cycle = core_cycle;
    next_core();
    begin_checking();
    query_abort = 1'b0;
    fork
      send_queries(0, case_queries, 1'b0, -1);
    join_none
    wait_case_done();
    next_cfg();
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, 1);
    if (figures) print_figures(first_counts, last_counts);
  endtask

  // The same case again and again with a short memory latency, until the
  // visited table's 9-bit epoch has wrapped and the query numbers have passed
  // 256 twice. Each repeat starts once the previous one has answered.
  task automatic run_case_repeated(input string name, input int repeats);
    counters_t first_counts, last_counts;
    longint    start_cycle;
    int        upper_sum = 0;

    load_case(name);
    next_cfg();
    program_registers(1'b0);
    read_counters(first_counts);
    start_cycle = core_cycle;
    for (int r = 0; r < repeats; r++) begin
      next_core();
      begin_checking();
      query_abort = 1'b0;
      send_queries(0, case_queries, 1'b0, -1);
      while (!(result_index >= result_total && vector_index >= vector_total && list_index >= list_total))
        next_core();
      upper_sum += upper_vector_fetches;
    end
    wait_case_done();
    upper_vector_fetches = upper_sum;
    next_cfg();
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, repeats);
  endtask

  // ==========================================================================
  // Background configuration traffic
  // ==========================================================================

  bit background_on = 1'b0;
  int background_generation = 0;

  // Reads anything and rewrites a register with the value it already holds,
  // so that a transfer is in progress whenever a reset falls.
  task automatic background_traffic();
    int generation = ++background_generation;
    background_on = 1'b1;
    fork
      while (background_on && generation == background_generation) begin
        logic [31:0] value;
        bit          done;
        next_cfg();
        axil_read(12'(4 * random_range(0, 24)), value, done);
      end
      while (background_on && generation == background_generation) begin
        int index = random_range(1, 15);
        bit done;
        next_cfg();
        axil_write(12'(4 * index), programmed[index], 4'hF, 1'b0, done);
      end
    join_none
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pulls the chosen pins low a quarter period after a clk_core edge with the
  // given phase (0: clk_cfg rises at that edge), each for its minimum length:
  // 8 clk_core cycles and 8 clk_cfg cycles. core_delay moves the core pin later.
  // With offer set, the second beat of query 1 is offered just before the pin
  // falls, so that the engine can take it at the first edge after.
  task automatic pulse_reset(input bit core, input bit cfg, input int phase, input int core_delay, input bit offer);
    do @(posedge clk_core); while (cfg_rose != (phase == 0));
    settle();
    if (offer) begin
      qry_valid = 1'b1;
      qry_last = 1'b1;
      qry_data = query_beats[3];
    end
    #(period_ns / 8.0);
    if (cfg) cfg_rst_n = 1'b0;
    if (core && core_delay == 0) begin
      core_rst_n = 1'b0;
      query_abort = 1'b1;
      interrupted = 1'b1;
    end
    $display("%0t: reset core %0d cfg %0d phase %0d: results %0d/%0d, vector requests %0d/%0d, list requests %0d/%0d, beats in flight %0d, query beat offered %b, write %b, read %b",
             $realtime, core, cfg, phase, result_index, result_total, vector_index, vector_total, list_index, list_total,
             beats_in_flight, qry_valid, axil_write_busy, axil_read_busy);
    fork
      if (core) begin
        if (core_delay > 0) begin
          #(core_delay * period_ns);
          core_rst_n = 1'b0;
          query_abort = 1'b1;
          interrupted = 1'b1;
        end
        #(8 * period_ns);
        core_rst_n = 1'b1;
      end
      if (cfg) begin
        #(16 * period_ns);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // The first core access after a reset: the beat that was held across the
  // reset, else a second beat with no first beat, which must be dropped. Called
  // at the second clk_core edge after the pin rises, so the beat is offered in
  // the first cycle after the synchronized reset ends.
  task automatic first_query_access(input bit stray);
    bit ready_seen;
    if (!qry_valid && stray) begin
      qry_valid = 1'b1;
      qry_last = 1'b1;
      qry_data = random256();
    end
    if (qry_valid) begin
      do begin
        @(posedge clk_core);
        ready_seen = qry_ready === 1'b1;
        settle();
      end while (!ready_seen);
      qry_valid = 1'b0;
    end
  endtask

  // The first configuration accesses after a cfg reset: a write and a read
  // offered together in the first cycle.
  task automatic first_config_access();
    logic [31:0] value;
    logic [31:0] entry = random32();
    bit          write_done, read_done;
    fork
      axil_write(REG_ENTRY_ID, entry, 4'hF, 1'b1, write_done);
      axil_read(REG_EF, value, read_done);
    join
    if (!write_done || !read_done) fail("first configuration access after the cfg reset did not complete");
    else if (value !== reset_value(2)) fail($sformatf("EF reads %h after the cfg reset, expected %h", value, reset_value(2)));
    expect_register(REG_ENTRY_ID, 32'hFFFF_FFFF, entry, "first write after the cfg reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_csr();
    logic [31:0] value;
    bit          write_done, read_done;

    next_cfg();
    check_reset_registers();
    check_idle_status();
    check_zero_counters();

    // Fields hold what was written
    for (int round = 0; round < 3; round++)
      for (int i = 1; i <= 15; i++) begin
        programmed[i] = random32();
        write_register(12'(4 * i), programmed[i]);
        expect_register(12'(4 * i), field_mask(i), programmed[i], {"read back of ", register_name(i)});
      end

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [31:0] old_value = random32();
      logic [31:0] new_value = random32();
      logic [31:0] merged;
      bit          done;
      for (int b = 0; b < 4; b++) merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
      write_register(REG_ENTRY_ID, old_value);
      axil_write(REG_ENTRY_ID, new_value, 4'(strobe), 1'b0, done);
      expect_register(REG_ENTRY_ID, 32'hFFFF_FFFF, merged, $sformatf("ENTRY_ID after strobe %b", 4'(strobe)));
      programmed[5] = merged;
    end

    // Address bits 1:0
    for (int low = 1; low < 4; low++) expect_register(12'(REG_ID + low), 32'hFFFF_FFFF, ID_VALUE, "ID at an unaligned address");
    value = random32();
    write_register(12'(REG_ENTRY_ID + 3), value);
    programmed[5] = value;
    expect_register(REG_ENTRY_ID, 32'hFFFF_FFFF, value, "ENTRY_ID written at an unaligned address");

    // Read-only and unmapped addresses
    write_register(REG_ID, ~ID_VALUE);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    for (int i = 0; i < 9; i++) write_register(12'(REG_STATUS + 4 * i), random32());
    check_idle_status();
    check_zero_counters();
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h064;
        1: address = 12'h068;
        2: address = 12'h0FC;
        3: address = 12'h100;
        4: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      write_register(address, random32());
      expect_register(address, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    for (int i = 1; i <= 15; i++)
      expect_register(12'(4 * i), field_mask(i), programmed[i], {"after unmapped writes, ", register_name(i)});

    // A write and a read at once
    for (int round = 0; round < 8; round++) begin
      int index = random_range(1, 15);
      logic [31:0] next = random32();
      fork
        axil_write(12'(4 * index), next, 4'hF, 1'b0, write_done);
        axil_read(REG_ID, value, read_done);
      join
      if (!write_done || !read_done || value !== ID_VALUE) fail("a write and a read at once went wrong");
      programmed[index] = next;
      expect_register(12'(4 * index), field_mask(index), next, "write beside a read");
    end
  endtask

  // Each query runs alone. Once its search has issued a request, every
  // register is overwritten and then restored before the next query is sent.
  task automatic test_writes_during_search(input string name);
    counters_t first_counts, last_counts;
    longint    start_cycle;
    bit        taken;

    load_case(name);
    next_cfg();
    program_registers(1'b1);
    read_counters(first_counts);
    start_cycle = core_cycle;
    next_core();
    begin_checking();
    query_abort = 1'b0;
    for (int q = 0; q < case_queries; q++) begin
      int vector_start = q == 0 ? 0 : query_vector_end[q-1];
      int list_start = q == 0 ? 0 : query_list_end[q-1];
      int result_start = q == 0 ? 0 : query_result_end[q-1];
      logic [31:0] status;

      send_query_beat(query_beats[2*q], 1'b0, 1'b0, taken);
      send_query_beat(query_beats[2*q+1], 1'b1, 1'b0, taken);
      qry_valid = 1'b0;
      while (vector_index == vector_start && list_index == list_start) next_core();

      next_cfg();
      read_register(REG_STATUS, status);
      if (result_index == result_start && status[0] !== 1'b1)
        fail($sformatf("STATUS reads %h while query %0d searches", status, q));
      for (int i = 1; i <= 15; i++) write_register(12'(4 * i), random32());
      for (int i = 1; i <= 15; i++) write_register(12'(4 * i), programmed[i]);
      wait_query_done(q);
    end
    wait_case_done();
    next_cfg();
    check_programmed_registers("register after the searches");
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, 1);
  endtask

  // Queries sent while the first one searches wait in the buffer, which
  // STATUS reports. Whether the running query still counts as buffered is not
  // stated, so either count is taken.
  task automatic test_buffered_status(input string name);
    counters_t   first_counts, last_counts;
    longint      start_cycle;
    logic [31:0] status;
    bit          taken;

    load_case(name);
    next_cfg();
    program_registers(1'b0);
    read_counters(first_counts);
    start_cycle = core_cycle;
    next_core();
    begin_checking();
    query_abort = 1'b0;
    send_query_beat(query_beats[0], 1'b0, 1'b0, taken);
    send_query_beat(query_beats[1], 1'b1, 1'b0, taken);
    qry_valid = 1'b0;
    while (vector_index == 0 && list_index == 0) next_core();
    send_queries(1, case_queries - 1, 1'b0, -1);
    next_cfg();
    read_register(REG_STATUS, status);
    if (result_index == 0 &&
        (status[0] !== 1'b1 || (status[13:8] != 6'(case_queries - 1) && status[13:8] != 6'(case_queries))))
      fail($sformatf("STATUS reads %h with one query searching and %0d more sent", status, case_queries - 1));
    wait_case_done();
    next_cfg();
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, 1);
  endtask

  // A core reset, alone or with the cfg reset, falls into running traffic in
  // one of four places. The case then starts again from query 0, with the
  // query buffer, slots and counters cleared.
  task automatic test_core_resets(input string name, input bit with_cfg);
    int        iterations = 4;
    counters_t first_counts, last_counts;
    longint    start_cycle;

    load_case(name);
    if (case_queries < 2) begin
      fail($sformatf("case %s needs at least two queries for the reset tests", name));
      return;
    end
    next_cfg();
    program_registers(1'b0);
    read_counters(first_counts);
    start_cycle = core_cycle;
    background_traffic();
    next_core();
    begin_checking();
    query_abort = 1'b0;
    fork
      send_queries(0, case_queries, 1'b0, 1);
    join_none

    for (int iteration = 0; iteration < iterations; iteration++) begin
      int scenario = iteration;
      int phase = iteration % 2;
      int core_delay = with_cfg && iteration == 2 ? 3 : 0;

      // The first access after the previous reset must have given query 0 in full
      wait_query_done(0);
      case (scenario)
        0: begin
          // between the two beats of query 1
          while (qry_valid) next_core();
          repeat (random_range(0, 40)) next_core();
        end
        1: begin
          // in the search of query 1 with requests in flight
          while (vector_index <= query_vector_end[0]) next_core();
          repeat (random_range(0, 300)) next_core();
        end
        2: begin
          // while the results of query 1 leave
          while (result_index <= query_result_end[0]) next_core();
        end
        default: begin
          // query 1 completes at the first edge after the pin falls
          while (qry_valid) next_core();
          repeat (random_range(0, 40)) next_core();
        end
      endcase

      fork
        pulse_reset(1'b1, with_cfg, phase, core_delay, scenario == 3);

        begin
          wait (!core_rst_n);
          background_on = 1'b0;
          if (scenario == 3) begin
            // A query completed here is lost, so its beat is not offered again.
            @(posedge clk_core);
            if (qry_ready === 1'b1) begin
              settle();
              qry_valid = 1'b0;
              $display("%0t: query 1 completed at the first edge of the reset", $realtime);
            end
          end
          if (scenario == 0) begin
            // The second beat of the paused query is offered inside the reset
            // window and must not be taken there.
            repeat (3) next_core();
            qry_valid = 1'b1;
            qry_last = 1'b1;
            qry_data = query_beats[3];
          end
          wait (core_rst_n);
          next_core();
          next_core();
          checking = 1'b0;
          query_abort = 1'b0;
          if (with_cfg) begin
            first_query_access(1'b1);
          end else begin
            fork
              begin
                next_cfg();
                check_zero_counters();
                check_idle_status();
                check_programmed_registers("register after a core reset");
                background_traffic();
              end
            join_none
            if (qry_valid) first_query_access(1'b0);
            begin_checking();
            fork
              automatic int pause_at = iteration == 2 ? 1 : -1;
              send_queries(0, case_queries, 1'b1, pause_at);
            join_none
          end
        end

        begin
          if (with_cfg) begin
            wait (!cfg_rst_n);
            wait (cfg_rst_n);
            next_cfg();
            next_cfg();
            first_config_access();
            check_zero_counters();
            programmed[5] = reset_value(5);
            for (int i = 1; i <= 15; i++)
              if (i != 5) expect_register(12'(4 * i), 32'hFFFF_FFFF, reset_value(i),
                                          {"reset value of ", register_name(i)});
          end
        end
      join

      if (with_cfg) begin
        next_cfg();
        program_registers(1'b0);
        background_traffic();
        next_core();
        begin_checking();
        fork
          automatic int pause_at = iteration == 2 ? 1 : -1;
          send_queries(0, case_queries, 1'b0, pause_at);
        join_none
      end
      first_counts = '0;
      start_cycle = core_cycle;
    end

    wait_case_done();
    background_on = 1'b0;
    while (axil_read_busy || axil_write_busy) next_cfg();
    next_cfg();
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, 1);
  endtask

  // A cfg reset falls while a search runs and a configuration transfer is in
  // progress. The search finishes with its latched values, the registers
  // return to their reset values and the counters keep counting.
  task automatic test_cfg_resets(input string name);
    counters_t first_counts, last_counts;
    longint    start_cycle;
    bit        taken;
    int        resets = 0;

    load_case(name);
    next_cfg();
    program_registers(1'b0);
    read_counters(first_counts);
    start_cycle = core_cycle;
    next_core();
    begin_checking();
    query_abort = 1'b0;
    for (int q = 0; q < case_queries; q++) begin
      int vector_start = q == 0 ? 0 : query_vector_end[q-1];
      int list_start = q == 0 ? 0 : query_list_end[q-1];
      logic [31:0] done_before, done_after;

      send_query_beat(query_beats[2*q], 1'b0, 1'b0, taken);
      send_query_beat(query_beats[2*q+1], 1'b1, 1'b0, taken);
      qry_valid = 1'b0;

      if (resets < 4) begin
        while (vector_index == vector_start && list_index == list_start) next_core();
        next_cfg();
        read_register(REG_QUERIES_DONE, done_before);
        background_traffic();
        repeat (random_range(0, 60)) next_core();
        background_on = 1'b0;
        fork
          pulse_reset(1'b0, 1'b1, resets % 2, 0, 1'b0);
        join
        next_cfg();
        next_cfg();
        first_config_access();
        programmed[5] = reset_value(5);
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a cfg reset");
        for (int i = 1; i <= 15; i++)
          if (i != 5) expect_register(12'(4 * i), 32'hFFFF_FFFF, reset_value(i), {"reset value of ", register_name(i)});
        read_register(REG_QUERIES_DONE, done_after);
        if (done_after < done_before)
          fail($sformatf("QUERIES_DONE fell from %0d to %0d over a cfg reset", done_before, done_after));
        program_registers(1'b0);
        resets++;
      end
      wait_query_done(q);
    end
    wait_case_done();
    next_cfg();
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, 1);
    if (resets < 4) fail($sformatf("case %s gave room for %0d cfg resets, not 4", name, resets));
  endtask

  // A core reset leaves the engine idle in one fixed state, so query 0 sent 0
  // to 3 cycles later each time must give the same port trace and counters.
  // The memory answers in request order after a fixed latency and nothing
  // stalls, so the trace depends on the engine alone.
  task automatic test_reset_timing(input string name);
    port_sample_t reference [$];
    counters_t    reference_counts, counts;

    load_case(name);
    request_stall_percent = 0;
    response_gap_percent = 0;
    result_stall_percent = 0;
    latency_min = 100;
    latency_max = 100;
    responses_in_order = 1'b1;

    for (int delay = 0; delay < 4; delay++) begin
      pulse_reset(1'b1, 1'b0, 0, 0, 1'b0);
      repeat (2 + CLEAR_CYCLES + 16 + delay) next_core();
      begin_checking();
      query_abort = 1'b0;
      trace.delete();
      trace_on = 1'b1;
      send_queries(0, 1, 1'b1, -1);
      while (!(case_queries_done >= 1 && vector_index >= query_vector_end[0] &&
               list_index >= query_list_end[0] && beats_in_flight == 0))
        next_core();
      repeat (QUIET_CYCLES) next_core();
      trace_on = 1'b0;
      checking = 1'b0;
      if (result_index != query_result_end[0] || vector_index != query_vector_end[0] ||
          list_index != query_list_end[0])
        fail($sformatf("query 0 sent %0d cycles later ended at result %0d, vector request %0d, list request %0d",
                       delay, result_index, vector_index, list_index));

      next_cfg();
      read_counters(counts);
      if (counts[CNT_QUERIES_DONE] !== 32'd1)
        fail($sformatf("QUERIES_DONE reads %0d after one query", counts[CNT_QUERIES_DONE]));
      if (delay == 0) begin
        reference = trace;
        reference_counts = counts;
        continue;
      end

      for (int i = 0; i < 8; i++)
        if (counts[i] !== reference_counts[i])
          fail($sformatf("%s reads %0d with query 0 sent %0d cycles later, %0d before",
                         counter_name(i), counts[i], delay, reference_counts[i]));
      if (trace.size() != reference.size())
        fail($sformatf("port trace lasts %0d cycles with query 0 sent %0d cycles later, %0d before",
                       trace.size(), delay, reference.size()));
      for (int c = 0; c < trace.size() && c < reference.size(); c++)
        if (trace[c] !== reference[c]) begin
          fail($sformatf("port trace differs at cycle %0d with query 0 sent %0d cycles later: %h, before %h",
                         c, delay, trace[c], reference[c]));
          break;
        end
    end
    responses_in_order = 1'b0;
  endtask

  // Core resets while lists wait in the list SRAM. Each reset falls just
  // after a list beat that leaves its own list short while an older list is
  // still owed beats, so the engine holds lists that it cannot look up yet.
  // The case then starts again from query 0 and must equal the model.
  task automatic test_list_resets(input string name, input int resets);
    counters_t first_counts, last_counts;
    longint    start_cycle;
    int        hits = 0;

    load_case(name);
    next_cfg();
    program_registers(1'b0);
    read_counters(first_counts);
    start_cycle = core_cycle;

    for (int reset = 0; reset <= resets; reset++) begin
      int     query;
      int     list_start;
      int     waiting_before;
      longint deadline;

      begin_checking();
      query_abort = 1'b0;
      fork
        send_queries(0, case_queries, reset > 0, -1);
      join_none
      if (reset == resets) break;

      // Well into layer 0 of a random query
      query = random_range(0, case_queries - 1);
      list_start = query == 0 ? 0 : query_list_end[query-1];
      list_start += random_range(4, (query_list_end[query] - list_start) / 2);
      while (list_index < list_start) next_core();

      waiting_before = waiting_list_beats;
      deadline = core_cycle + 20000;
      while (waiting_list_beats == waiting_before && core_cycle < deadline) next_core();
      if (waiting_list_beats == waiting_before) begin
        fail($sformatf("no list beat arrived ahead of an older list within 20000 cycles of list request %0d",
                       list_start));
        break;
      end
      hits++;

      pulse_reset(1'b1, 1'b0, reset % 2, 0, 1'b0);
      next_core();
      next_core();
      checking = 1'b0;
      query_abort = 1'b0;
      if (qry_valid) first_query_access(1'b0);
      next_cfg();
      check_zero_counters();
      check_idle_status();
      check_programmed_registers("register after a core reset");
      first_counts = '0;
      start_cycle = core_cycle;
      next_core();
    end

    wait_case_done();
    next_cfg();
    check_idle_status();
    read_counters(last_counts);
    check_counters(first_counts, last_counts, core_cycle - start_cycle, 1);
    $display("case %s: %0d of %0d resets fell while a list waited", name, hits, resets);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  longint cycle_limit = 400_000;

  task automatic end_run();
    ending = 1'b1;
    @(negedge clk_core);
    $display("FIGURE cycles %0d", core_cycle);
    if (total_errors() == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  always @(posedge clk_core) begin
    if (!ending && total_errors() >= ERROR_LIMIT) begin
      ending = 1'b1;
      $display("stopping after %0d errors", total_errors());
      end_run();
    end
    if (!ending && (core_cycle - last_transfer_cycle > longint'(STALL_LIMIT) ||
                    (checking && core_cycle - last_core_transfer_cycle > longint'(STALL_LIMIT)))) begin
      ending = 1'b1;
      fail($sformatf("no transfer for %0d cycles (results %0d/%0d, vector requests %0d/%0d, list requests %0d/%0d, beats in flight %0d)",
                     STALL_LIMIT, result_index, result_total, vector_index, vector_total, list_index, list_total,
                     beats_in_flight));
      end_run();
    end
    if (!ending && core_cycle > cycle_limit) begin
      ending = 1'b1;
      fail($sformatf("run exceeded %0d cycles", cycle_limit));
      end_run();
    end
  end

  initial begin
    automatic int seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5EED_0001;
    if (random_state == 0) random_state = 32'h1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Both resets from time 0, longer than either minimum
    repeat (20) next_core();
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) next_core();

    case (test_name)
      "workload": begin
        run_case("wide/workload", 1'b1);
      end
      "basic": begin
        request_stall_percent = 25;
        result_stall_percent = 50;
        query_gap_percent = 30;
        extra_beat_percent = 40;
        axil_stall = 1'b1;
        run_case("small/basic", 1'b0);
        run_case("small/burst", 1'b0);
      end
      "ef1", "ef255", "ip", "k16": begin
        request_stall_percent = 10;
        response_gap_percent = 10;
        result_stall_percent = 20;
        query_gap_percent = 10;
        axil_stall = 1'b1;
        run_case({"small/", test_name}, 1'b0);
        if (test_name == "ef255") run_case("small/drain", 1'b0);
        if (test_name == "ip") run_case("small/ties", 1'b0);
      end
      "limits": begin
        request_stall_percent = 10;
        response_gap_percent = 10;
        result_stall_percent = 20;
        query_gap_percent = 10;
        axil_stall = 1'b1;
        run_case("small/clamp", 1'b0);
        run_case("small/k31", 1'b0);
        run_case("small/layer0", 1'b0);
        latency_min = 4;
        latency_max = 24;
        run_case_repeated("small/clamp", 180);
      end
      "revisit": begin
        request_stall_percent = 10;
        response_gap_percent = 10;
        result_stall_percent = 20;
        run_case("large/revisit", 1'b0);
        run_case("large/workload", 1'b0);
      end
      "csr": begin
        axil_stall = 1'b1;
        result_stall_percent = 20;
        test_csr();
        test_writes_during_search("small/short");
        test_buffered_status("small/short");
      end
      "core_reset": begin
        request_stall_percent = 10;
        response_gap_percent = 10;
        result_stall_percent = 20;
        axil_stall = 1'b1;
        test_core_resets("small/short", 1'b0);
        test_reset_timing("small/short");
      end
      "cfg_reset": begin
        request_stall_percent = 10;
        response_gap_percent = 10;
        result_stall_percent = 20;
        axil_stall = 1'b1;
        test_cfg_resets("small/short");
      end
      "both_reset": begin
        request_stall_percent = 10;
        response_gap_percent = 10;
        result_stall_percent = 20;
        axil_stall = 1'b1;
        test_core_resets("small/short", 1'b1);
      end
      "arrival_spread": begin
        cycle_limit = 600_000;
        request_stall_percent = 10;
        response_gap_percent = 20;
        result_stall_percent = 20;
        latency_min = 8;
        latency_max = 600;
        long_latency_percent = 3;
        run_case("collide/evict", 1'b0);
        run_case("bank0/evict", 1'b0);
      end
      "arrival_early": begin
        cycle_limit = 400_000;
        result_stall_percent = 20;
        latency_min = 300;
        latency_max = 900;
        list_latency_min = 4;
        list_latency_max = 40;
        run_case("collide/evict", 1'b0);
        run_case("bank0/evict", 1'b0);
      end
      "arrival_inorder": begin
        cycle_limit = 160_000;
        // One latency for the whole run, drawn from the seed, so that each
        // seed moves the timing and the responses still keep request order.
        latency_min = random_range(8, 64);
        latency_max = latency_min;
        $display("memory latency %0d cycles, in request order", latency_min);
        responses_in_order = 1'b1;
        figure_prefix = "collide_";
        run_case("collide/evict", 1'b1);
        figure_prefix = "bank0_";
        run_case("bank0/evict", 1'b1);
      end
      "arrival_reset": begin
        cycle_limit = 400_000;
        result_stall_percent = 20;
        latency_min = 200;
        latency_max = 600;
        list_latency_min = 4;
        list_latency_max = 600;
        test_list_resets("collide/reset", 6);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    ending = 1'b1;
    end_run();
  end

endmodule
