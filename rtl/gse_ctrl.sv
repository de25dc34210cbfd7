// ----------------------------------------------------------------------------
// gse_ctrl.sv : search sequencing, expansion ring and counters
// ----------------------------------------------------------------------------
module gse_ctrl #(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_metric,
  input  logic [7:0]   cfg_ef,
  input  logic [4:0]   cfg_k,
  input  logic [9:0]   cfg_max_expansions,
  input  logic [31:0]  cfg_entry_id,
  input  logic [2:0]   cfg_max_layer,
  input  logic [31:0]  cfg_vector_base,
  input  logic [255:0] cfg_list_base,

  output logic         metric,
  output logic [31:0]  vector_base,
  output logic [255:0] list_base,

  input  logic         query_available,
  input  logic [7:0]   head_seq,
  output logic         load_request,
  input  logic         query_valid,
  input  logic         query_beat,

  input  logic         ready_for_search,
  output logic         new_search,

  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [1:0]   exp_kind,
  output logic [31:0]  exp_id,
  output logic [2:0]   exp_layer,
  output logic         exp_upper,

  input  logic         dist_valid,
  output logic         dist_ready,
  input  logic         dist_end,
  input  logic         dist_upper,
  input  logic [55:0]  dist_key,

  input  logic         array_busy,
  input  logic         rsp_beat_moved,
  input  logic         vector_request,
  input  logic         list_request,

  output logic         heap_clear,
  output logic [7:0]   heap_capacity,
  output logic         heap_cmd_valid,
  input  logic         heap_cmd_ready,
  output logic         heap_cmd_extract,
  output logic [55:0]  heap_cmd_key,
  input  logic         heap_ext_valid,
  input  logic         heap_ext_empty,
  input  logic [55:0]  heap_ext_key,
  input  logic         heap_idle,

  output logic         results_clear,
  output logic [4:0]   results_k,
  output logic         results_offer_valid,
  output logic [55:0]  results_offer_key,
  output logic         start_output,
  output logic [7:0]   output_seq,
  input  logic         output_done,

  output logic         stat_busy,
  output logic [31:0]  cnt_queries_done,
  output logic [31:0]  cnt_expansions,
  output logic [31:0]  cnt_candidates,
  output logic [31:0]  cnt_vector_fetches,
  output logic [31:0]  cnt_list_fetches,
  output logic [31:0]  cnt_window_cand,
  output logic [31:0]  cnt_window_cycles,
  output logic [31:0]  cnt_layer0_cycles
);

  localparam int RING_BITS = $clog2(DEPTH);

  localparam logic [1:0] KIND_VOID   = 2'd0;
  localparam logic [1:0] KIND_LIST   = 2'd1;
  localparam logic [1:0] KIND_SINGLE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    UPPER_ENTRY,
    UPPER_LIST,
    LAYER0,
    OUTPUT
  } state_t;

  state_t state;

  // ==========================================================================
  // Stream handshakes
  // ==========================================================================

  logic exp_free;
  logic exp_transfer;
  logic cmd_free;
  logic dist_take;
  logic dist_id;
  logic dist_last;
  logic offer;
  logic layer0_end;
  logic [4:0] credits;
  logic ended;

  assign exp_free     = !exp_valid || exp_ready;
  assign exp_transfer = exp_valid && exp_ready;
  assign cmd_free     = !heap_cmd_valid || heap_cmd_ready;

  // At layer 0 a distance waits for the extractions that its END earned,
  // and an offer waits for the heap and for the result list's two-cycle rate.
  always_comb begin
    dist_ready = 1'b0;
    case (state)
      UPPER_ENTRY,
      UPPER_LIST: dist_ready = 1'b1;
      LAYER0:     dist_ready = (credits == 5'd0)
                               && (dist_end || (cmd_free && !results_offer_valid));
      default:    dist_ready = 1'b0;
    endcase
  end

  assign dist_take  = dist_valid && dist_ready;
  assign dist_id    = dist_take && !dist_end;
  assign dist_last  = dist_take && dist_end;
  assign offer      = dist_id && (state == LAYER0);
  assign layer0_end = dist_last && (state == LAYER0);

  // ==========================================================================
  // Search start
  // ==========================================================================

  logic       start;
  logic       send_pending;
  logic       query_loaded;
  logic       finish;
  logic [7:0] ef;
  logic [4:0] k;
  logic [9:0] max_expansions;
  logic [2:0] layer;

  assign start        = (state == IDLE) && query_available && ready_for_search && heap_idle;
  assign query_loaded = query_valid && query_beat;

  // Register clamps
  always_ff @(posedge clk) begin
    if (start) begin
      metric         <= cfg_metric;
      vector_base    <= cfg_vector_base;
      list_base      <= cfg_list_base;
      ef             <= (cfg_ef == 8'd0) ? 8'd1 : cfg_ef;
      max_expansions <= (cfg_max_expansions == 10'd0) ? 10'd1 : cfg_max_expansions;
      output_seq     <= head_seq;
      if (cfg_k == 5'd0)
        k <= 5'd1;
      else if (cfg_k > 5'd16)
        k <= 5'd16;
      else
        k <= cfg_k;
    end
  end

  assign heap_capacity = ef;
  assign results_k     = k;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_search    <= 1'b0;
      heap_clear    <= 1'b0;
      results_clear <= 1'b0;
      load_request  <= 1'b0;
    end else begin
      new_search    <= start;
      heap_clear    <= start;
      results_clear <= start;
      load_request  <= start;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [55:0] current_key;
  logic [55:0] best_key;
  logic        best_less;

  assign best_less = best_key < current_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      send_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= LOAD;
        end

        LOAD: begin
          if (query_loaded) begin
            send_pending <= 1'b1;
            state        <= (layer == 3'd0) ? LAYER0 : UPPER_ENTRY;
          end
        end

        UPPER_ENTRY: begin
          if (send_pending && exp_free)
            send_pending <= 1'b0;
          if (dist_last) begin
            send_pending <= 1'b1;
            state        <= UPPER_LIST;
          end
        end

        UPPER_LIST: begin
          if (send_pending && exp_free)
            send_pending <= 1'b0;
          if (dist_last) begin
            send_pending <= 1'b1;
            if (!best_less && layer == 3'd1)
              state <= LAYER0;
          end
        end

        LAYER0: begin
          if (send_pending && exp_free)
            send_pending <= 1'b0;
          if (finish)
            state <= OUTPUT;
        end

        OUTPUT: begin
          if (output_done)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign start_output = finish;
  assign stat_busy    = (state != IDLE);

  // ==========================================================================
  // Upper-layer walk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      layer       <= cfg_max_layer;
      current_key <= {24'hFFFFFF, cfg_entry_id};
      best_key    <= '1;
    end else begin
      if (state == UPPER_ENTRY && dist_id)
        current_key <= dist_key;

      if (state == UPPER_LIST) begin
        if (dist_id && dist_key < best_key)
          best_key <= dist_key;

        if (dist_last) begin
          best_key <= '1;
          if (best_less)
            current_key <= best_key;
          else if (layer != 3'd1)
            layer <= layer - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Extraction decisions
  // ==========================================================================

  logic                 start_end_seen;
  logic [2:0]           pending;
  logic [9:0]           nonvoid;
  logic [4:0]           void_run;
  logic [5:0]           outstanding;
  logic [5:0]           expansions_done;
  logic                 hold_decision;
  logic                 extract_wanted;
  logic                 limit_void;
  logic                 issue_extract;
  logic                 answer;
  logic                 answer_void;
  logic                 push_void;
  logic                 run_complete;
  logic [10:0]          nonvoid_bound;

  // An extraction waits while the answers still due could end the search
  // before it, or could reach the expansion limit. The extraction earned by
  // a later END is made in the cycle that takes the END when it can be.
  assign nonvoid_bound  = {1'b0, nonvoid} + {8'd0, pending};
  assign hold_decision  = ({1'b0, void_run} + {3'd0, pending}) >= 6'(DEPTH);
  assign extract_wanted = (state == LAYER0) && !ended && !hold_decision
                          && ((credits != 5'd0) || (layer0_end && start_end_seen));

  assign limit_void    = extract_wanted && (nonvoid >= max_expansions) && (pending == 3'd0);
  assign issue_extract = extract_wanted && (nonvoid_bound < {1'b0, max_expansions}) && cmd_free;

  assign answer       = heap_ext_valid;
  assign answer_void  = heap_ext_valid && heap_ext_empty;
  assign push_void    = answer_void || limit_void;
  assign run_complete = push_void && (void_run == 5'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      start_end_seen  <= 1'b0;
      credits         <= 5'd0;
      pending         <= 3'd0;
      nonvoid         <= 10'd0;
      void_run        <= 5'd0;
      ended           <= 1'b0;
      expansions_done <= 6'd0;
    end else begin
      if (layer0_end) begin
        start_end_seen <= 1'b1;
        if (start_end_seen && expansions_done != 6'(2 * DEPTH))
          expansions_done <= expansions_done + 6'd1;
      end

      if (run_complete)
        credits <= 5'd0;
      else if (layer0_end && !ended && !start_end_seen)
        credits <= 5'(DEPTH);
      else if (layer0_end && !ended)
        credits <= (issue_extract || limit_void) ? 5'd0 : 5'd1;
      else if (issue_extract || limit_void)
        credits <= credits - 5'd1;

      if (issue_extract && !answer)
        pending <= pending + 3'd1;
      else if (answer && !issue_extract)
        pending <= pending - 3'd1;

      if (answer && !answer_void)
        nonvoid <= nonvoid + 10'd1;

      if (answer && !answer_void)
        void_run <= 5'd0;
      else if (push_void)
        void_run <= void_run + 5'd1;

      if (run_complete)
        ended <= 1'b1;
    end
  end

  // ==========================================================================
  // Heap and result commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      heap_cmd_valid      <= 1'b0;
      results_offer_valid <= 1'b0;
    end else begin
      if (issue_extract || offer)
        heap_cmd_valid <= 1'b1;
      else if (heap_cmd_ready)
        heap_cmd_valid <= 1'b0;

      results_offer_valid <= offer;
    end
  end

  // The result list reads the offer from the heap command register, which
  // no extraction can overwrite in the cycle after an offer.
  always_ff @(posedge clk) begin
    if (issue_extract)
      heap_cmd_extract <= 1'b1;
    else if (offer)
      heap_cmd_extract <= 1'b0;

    if (offer)
      heap_cmd_key <= dist_key;
  end

  assign results_offer_key = heap_cmd_key;

  // ==========================================================================
  // Expansion ring
  // ==========================================================================

  logic                 ring_nonvoid [DEPTH];
  logic [31:0]          ring_id      [DEPTH];
  logic [RING_BITS-1:0] ring_head;
  logic [RING_BITS-1:0] ring_tail;
  logic [RING_BITS:0]   ring_count;
  logic                 ring_push;
  logic                 ring_pop;

  assign ring_push = (answer || limit_void) && !ended;
  assign ring_pop  = (state == LAYER0) && !send_pending && !ended && (ring_count != '0) && exp_free;

  always_ff @(posedge clk) begin
    if (rst || start || run_complete) begin
      ring_head  <= '0;
      ring_tail  <= '0;
      ring_count <= '0;
    end else begin
      if (ring_push)
        ring_tail <= (ring_tail == RING_BITS'(DEPTH - 1)) ? '0 : ring_tail + 1'b1;
      if (ring_pop)
        ring_head <= (ring_head == RING_BITS'(DEPTH - 1)) ? '0 : ring_head + 1'b1;
      if (ring_push && !ring_pop)
        ring_count <= ring_count + 1'b1;
      else if (ring_pop && !ring_push)
        ring_count <= ring_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_nonvoid[ring_tail] <= answer && !answer_void;
      ring_id[ring_tail]      <= heap_ext_key[31:0];
    end
  end

  // ==========================================================================
  // Expansion tokens
  // ==========================================================================

  logic send_now;

  assign send_now = send_pending && exp_free && (state == UPPER_ENTRY || state == UPPER_LIST || state == LAYER0);

  always_ff @(posedge clk) begin
    if (rst)
      exp_valid <= 1'b0;
    else if (send_now || ring_pop)
      exp_valid <= 1'b1;
    else if (exp_ready)
      exp_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (send_now) begin
      exp_id <= current_key[31:0];
      case (state)
        UPPER_ENTRY: begin
          exp_kind  <= KIND_SINGLE;
          exp_layer <= layer;
          exp_upper <= 1'b1;
        end
        UPPER_LIST: begin
          exp_kind  <= KIND_LIST;
          exp_layer <= layer;
          exp_upper <= 1'b1;
        end
        default: begin
          exp_kind  <= KIND_SINGLE;
          exp_layer <= 3'd0;
          exp_upper <= 1'b0;
        end
      endcase
    end else if (ring_pop) begin
      exp_kind  <= ring_nonvoid[ring_head] ? KIND_LIST : KIND_VOID;
      exp_id    <= ring_id[ring_head];
      exp_layer <= 3'd0;
      exp_upper <= 1'b0;
    end
  end

  // The search is over once the void tokens still in flight have returned
  // their END markers.
  always_ff @(posedge clk) begin
    if (rst || start)
      outstanding <= '0;
    else if (state == LAYER0) begin
      if (exp_transfer && !layer0_end)
        outstanding <= outstanding + 6'd1;
      else if (layer0_end && !exp_transfer)
        outstanding <= outstanding - 6'd1;
    end
  end

  assign finish = (state == LAYER0) && ended && !exp_valid && (outstanding == 6'd0);

  // ==========================================================================
  // Rate window
  // ==========================================================================

  logic        layer0_active;
  logic        window_open;
  logic        window_opening;
  logic        in_window;
  logic        count_cycle;
  logic        window_offer;
  logic [31:0] window_cycles_run;
  logic [15:0] window_cand_run;
  logic [31:0] window_cycles_next;
  logic [15:0] window_cand_next;
  logic [31:0] window_cycles_snap;
  logic [15:0] window_cand_snap;

  // The running counts as they stand in the cycle that issues each
  // extraction, kept in issue order until the heap answers it. The heap
  // answers in issue order, and at most SNAP_DEPTH extractions are in flight.
  localparam int SNAP_DEPTH = 4;
  logic        issue_valid [SNAP_DEPTH];
  logic [31:0] issue_cycles [SNAP_DEPTH];
  logic [15:0] issue_cand [SNAP_DEPTH];
  logic [1:0]  issue_wr;
  logic [1:0]  issue_rd;

  // The window opens at the first offer of expansion 2 * DEPTH, the first
  // expansion extracted once the ring runs in steady state, and closes in the
  // cycle that issues the last non-void extraction to the heap, the
  // extraction's place in the command order. A cycle in it is left out only
  // when the arrays idle while the response port moves a beat.
  assign window_opening     = offer && !window_open && (expansions_done == 6'(2 * DEPTH));
  assign in_window          = window_open || window_opening;
  assign count_cycle        = in_window && !(rsp_beat_moved && !array_busy);
  assign window_offer       = offer && in_window;
  assign window_cycles_next = window_cycles_run + {31'd0, count_cycle};
  assign window_cand_next   = window_cand_run + {15'd0, window_offer};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      layer0_active      <= 1'b0;
      window_open        <= 1'b0;
      window_cycles_run  <= '0;
      window_cand_run    <= '0;
      window_cycles_snap <= '0;
      window_cand_snap   <= '0;
      issue_wr           <= '0;
      issue_rd           <= '0;
    end else begin
      if (state == LAYER0 && exp_transfer && !start_end_seen)
        layer0_active <= 1'b1;
      else if (run_complete)
        layer0_active <= 1'b0;

      if (window_opening)
        window_open <= 1'b1;

      window_cycles_run <= window_cycles_next;
      window_cand_run   <= window_cand_next;

      if (issue_extract)
        issue_wr <= issue_wr + 2'd1;
      if (answer)
        issue_rd <= issue_rd + 2'd1;

      // An extraction issued before the window opened closes no window.
      if (answer && !answer_void && issue_valid[issue_rd]) begin
        window_cycles_snap <= issue_cycles[issue_rd];
        window_cand_snap   <= issue_cand[issue_rd];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_extract) begin
      issue_valid[issue_wr]  <= in_window;
      issue_cycles[issue_wr] <= window_cycles_next;
      issue_cand[issue_wr]   <= window_cand_next;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && !start && issue_extract && !answer)
      assert (pending < 3'(SNAP_DEPTH))
        else $error("gse_ctrl: more than %0d extractions in flight", SNAP_DEPTH);
`endif

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_queries_done   <= '0;
      cnt_expansions     <= '0;
      cnt_candidates     <= '0;
      cnt_vector_fetches <= '0;
      cnt_list_fetches   <= '0;
      cnt_window_cand    <= '0;
      cnt_window_cycles  <= '0;
      cnt_layer0_cycles  <= '0;
    end else begin
      if (state == OUTPUT && output_done)
        cnt_queries_done <= cnt_queries_done + 32'd1;
      if (answer && !answer_void)
        cnt_expansions <= cnt_expansions + 32'd1;
      if (offer)
        cnt_candidates <= cnt_candidates + 32'd1;
      if (vector_request)
        cnt_vector_fetches <= cnt_vector_fetches + 32'd1;
      if (list_request)
        cnt_list_fetches <= cnt_list_fetches + 32'd1;
      if (layer0_active)
        cnt_layer0_cycles <= cnt_layer0_cycles + 32'd1;
      if (finish) begin
        cnt_window_cand   <= cnt_window_cand + {16'd0, window_cand_snap};
        cnt_window_cycles <= cnt_window_cycles + window_cycles_snap;
      end
    end
  end

endmodule
