// ----------------------------------------------------------------------------
// gse_nbr_list.sv : Neighbor-list buffer and ID stream
// ----------------------------------------------------------------------------
module gse_nbr_list (
  input  logic         clk,
  input  logic         rst,

  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [1:0]   exp_kind,
  input  logic [31:0]  exp_id,
  input  logic [2:0]   exp_layer,
  input  logic         exp_upper,

  output logic         lreq_valid,
  input  logic         lreq_ready,
  output logic [3:0]   lreq_slot,
  output logic [31:0]  lreq_id,
  output logic [2:0]   lreq_layer,

  input  logic         lrsp_valid,
  output logic         lrsp_ready,
  input  logic [3:0]   lrsp_slot,
  input  logic [1:0]   lrsp_beat,
  input  logic [255:0] lrsp_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic         item_end,
  output logic         item_upper,
  output logic [31:0]  item_id
);

  localparam int QUEUE_DEPTH = 32;
  localparam int WORD_DEPTH  = 4;

  localparam logic [1:0] KIND_VOID   = 2'd0;
  localparam logic [1:0] KIND_LIST   = 2'd1;
  localparam logic [1:0] KIND_SINGLE = 2'd2;

  localparam logic [31:0] EMPTY_ID = 32'hFFFF_FFFF;

  // ==========================================================================
  // Token acceptance
  // ==========================================================================
  logic [1:0]  queue_kind  [QUEUE_DEPTH];
  logic        queue_upper [QUEUE_DEPTH];
  logic [5:0]  queue_tail;
  logic [5:0]  queue_head;
  logic        queue_full;
  logic        queue_empty;
  logic [31:0] single_id [2];
  logic        single_tail;
  logic        single_head;
  logic [1:0]  single_count;
  logic [4:0]  allocate_count;
  logic [4:0]  release_count;
  logic        slots_full;
  logic        is_list;
  logic        is_single;
  logic        accept;
  logic        queue_pop;
  logic        single_pop;
  logic        slot_release;
  logic [3:0]  release_slot;
  logic        take_read;

  assign is_list   = exp_kind == KIND_LIST;
  assign is_single = exp_kind == KIND_SINGLE;

  assign queue_full  = (queue_tail[5] != queue_head[5]) & (queue_tail[4:0] == queue_head[4:0]);
  assign queue_empty = queue_tail == queue_head;

  assign slots_full = (allocate_count[4] != release_count[4]) & (allocate_count[3:0] == release_count[3:0]);

  // Ready is 1 while no token is offered, so it never carries an unknown kind.
  assign exp_ready = ~rst & ~queue_full
                   & (~exp_valid | ((~is_list | (~slots_full & (~lreq_valid | lreq_ready)))
                                  & (~is_single | (single_count != 2'd2))));
  assign accept    = exp_valid & exp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail    <= '0;
      queue_head    <= '0;
      single_tail   <= 1'b0;
      single_head   <= 1'b0;
      single_count  <= '0;
      allocate_count <= '0;
      lreq_valid    <= 1'b0;
    end else begin
      if (accept)
        queue_tail <= queue_tail + 6'd1;
      if (queue_pop)
        queue_head <= queue_head + 6'd1;

      if (accept && is_single)
        single_tail <= ~single_tail;
      if (single_pop)
        single_head <= ~single_head;
      single_count <= single_count + 2'(accept && is_single) - 2'(single_pop);

      if (accept && is_list)
        allocate_count <= allocate_count + 5'd1;

      if (accept && is_list)
        lreq_valid <= 1'b1;
      else if (lreq_ready)
        lreq_valid <= 1'b0;
    end
    if (accept) begin
      queue_kind[queue_tail[4:0]]  <= (exp_kind == 2'd3) ? KIND_VOID : exp_kind;
      queue_upper[queue_tail[4:0]] <= exp_upper;
    end
    if (accept && is_single)
      single_id[single_tail] <= exp_id;
    if (accept && is_list) begin
      lreq_slot  <= allocate_count[3:0];
      lreq_id    <= exp_id;
      lreq_layer <= exp_layer;
    end
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================
  // A list beat is written as four words. Writes take the SRAM first unless
  // the word queue is about to run dry, in which case a read goes first and
  // the beat buffer holds its beat a cycle longer. Reads never go first once
  // the next list beat has waited a cycle, because the fetch unit's skid then
  // fills behind it and the response port stops.
  //
  // Beats that arrive while the buffer is busy wait in a hold queue, so that
  // a burst of list beats leaves the fetch unit's head at once and the vector
  // beats behind it reach the staging unit.
  localparam int HOLD_BEATS = 2;
  localparam int HOLD_BITS  = (HOLD_BEATS > 1) ? $clog2(HOLD_BEATS) : 1;

  logic         beat_waited;
  logic         beat_valid;
  logic [3:0]   beat_slot;
  logic [1:0]   beat_index;
  logic [255:0] beat_data;
  logic [1:0]   beat_word;
  logic         beat_done;
  logic         beat_write;
  logic         beat_free;
  logic         beat_load;
  logic         read_first;
  logic [3:0]   arrived [16];

  logic [3:0]     hold_slot  [HOLD_BEATS];
  logic [1:0]     hold_index [HOLD_BEATS];
  logic [255:0]   hold_data  [HOLD_BEATS];
  logic [HOLD_BITS-1:0] hold_head;
  logic [HOLD_BITS-1:0] hold_tail;
  logic [HOLD_BITS:0]   hold_count;
  logic           hold_empty;
  logic           hold_push;
  logic           hold_pop;

  assign beat_write = beat_valid & ~take_read;
  assign beat_done  = beat_write & (beat_word == 2'd3);
  assign beat_free  = ~beat_valid | ((beat_word == 2'd3) & ~read_first);
  assign hold_empty = hold_count == '0;
  assign lrsp_ready = ~rst & ((hold_count != (HOLD_BITS+1)'(HOLD_BEATS)) | beat_free);
  assign hold_pop   = beat_free & ~hold_empty;
  assign beat_load  = beat_free & (~hold_empty | lrsp_valid);
  assign hold_push  = lrsp_valid & lrsp_ready & ~(beat_free & hold_empty);

  always_ff @(posedge clk) begin
    if (rst)
      beat_waited <= 1'b0;
    else
      beat_waited <= lrsp_valid & ~lrsp_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_head  <= '0;
      hold_tail  <= '0;
      hold_count <= '0;
    end else begin
      if (hold_push)
        hold_tail <= (hold_tail == HOLD_BITS'(HOLD_BEATS - 1)) ? '0 : hold_tail + 1'b1;
      if (hold_pop)
        hold_head <= (hold_head == HOLD_BITS'(HOLD_BEATS - 1)) ? '0 : hold_head + 1'b1;
      hold_count <= hold_count + (HOLD_BITS+1)'(hold_push) - (HOLD_BITS+1)'(hold_pop);
    end
    if (hold_push) begin
      hold_slot[hold_tail]  <= lrsp_slot;
      hold_index[hold_tail] <= lrsp_beat;
      hold_data[hold_tail]  <= lrsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_word  <= '0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
      beat_word  <= '0;
    end else if (beat_write) begin
      beat_valid <= ~beat_done;
      beat_word  <= beat_word + 2'd1;
    end
    if (beat_load && !hold_empty) begin
      beat_slot  <= hold_slot[hold_head];
      beat_index <= hold_index[hold_head];
      beat_data  <= hold_data[hold_head];
    end else if (beat_load) begin
      beat_slot  <= lrsp_slot;
      beat_index <= lrsp_beat;
      beat_data  <= lrsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 16; s++)
        arrived[s] <= '0;
    end else begin
      if (beat_done)
        arrived[beat_slot][beat_index] <= 1'b1;
      if (slot_release)
        arrived[release_slot] <= '0;
    end
  end

  // ==========================================================================
  // Word fetch
  // ==========================================================================
  // The head token's words are taken from the beat buffer while it holds the
  // beat that is due, else read from the SRAM once that beat has arrived.
  logic [63:0] word_data  [WORD_DEPTH];
  logic [1:0]  word_kind  [WORD_DEPTH];
  logic        word_last  [WORD_DEPTH];
  logic        word_upper [WORD_DEPTH];
  logic [1:0]  word_tail;
  logic [1:0]  word_head;
  logic [2:0]  word_count;
  logic        word_pop;

  logic [4:0]  head_count;
  logic [3:0]  head_slot;
  logic [3:0]  fetch_word;
  logic        read_pending;
  logic        read_last;
  logic        read_upper;
  logic [1:0]  head_kind;
  logic        head_upper;
  logic        word_space;
  logic        direct_hit;
  logic        sram_hit;
  logic        take_direct;
  logic        take_other;
  logic        push_now;
  logic [63:0] push_data;
  logic [1:0]  push_kind;
  logic        push_last;
  logic        list_finished;
  logic [63:0] ram_read_data;

  assign head_kind  = queue_kind[queue_head[4:0]];
  assign head_upper = queue_upper[queue_head[4:0]];
  assign word_space = (3'(word_count) + 3'(read_pending)) < 3'(WORD_DEPTH);
  assign direct_hit = beat_valid & (beat_slot == head_slot) & (beat_index == fetch_word[3:2]);
  assign read_first = ((3'(word_count) + 3'(read_pending)) < 3'd2) & ~beat_waited;
  assign sram_hit   = arrived[head_slot][fetch_word[3:2]] & (~beat_valid | read_first);

  always_comb begin
    take_direct = 1'b0;
    take_read   = 1'b0;
    take_other  = 1'b0;
    if (!queue_empty && word_space) begin
      if (head_kind == KIND_LIST) begin
        take_direct = direct_hit & ~read_pending;
        take_read   = ~direct_hit & sram_hit;
      end else begin
        take_other  = ~read_pending & ((head_kind != KIND_SINGLE) | (single_count != 2'd0));
      end
    end
  end

  assign list_finished = (take_direct | take_read) & (fetch_word == 4'd15);
  assign queue_pop     = list_finished | take_other;
  assign single_pop    = take_other & (head_kind == KIND_SINGLE);

  // Release a slot only once the beat buffer no longer holds one of its beats,
  // so a late arrival bit can never land on a slot given to a new list.
  assign head_slot    = head_count[3:0];
  assign release_slot = release_count[3:0];
  assign slot_release = (head_count != release_count) & ~(beat_valid & (beat_slot == release_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_count    <= '0;
      release_count <= '0;
      fetch_word    <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (take_direct || take_read)
        fetch_word <= fetch_word + 4'd1;
      if (list_finished)
        head_count <= head_count + 5'd1;
      if (slot_release)
        release_count <= release_count + 5'd1;
      read_pending <= take_read;
    end
    if (take_read) begin
      read_last  <= fetch_word == 4'd15;
      read_upper <= head_upper;
    end
  end

  gse_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (~rst & (beat_valid | take_read)),
    .write      (beat_write),
    .address    (beat_write ? {beat_slot, beat_index, beat_word} : {head_slot, fetch_word}),
    .write_data (beat_data[64*beat_word +: 64]),
    .read_data  (ram_read_data)
  );

  // ==========================================================================
  // Word queue
  // ==========================================================================
  always_comb begin
    push_now  = read_pending | take_direct | take_other;
    push_data = beat_data[64*fetch_word[1:0] +: 64];
    push_kind = head_kind;
    push_last = fetch_word == 4'd15;
    if (read_pending) begin
      push_data = ram_read_data;
      push_kind = KIND_LIST;
      push_last = read_last;
    end else if (take_other) begin
      push_data = {32'd0, single_id[single_head]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_tail  <= '0;
      word_head  <= '0;
      word_count <= '0;
    end else begin
      if (push_now)
        word_tail <= word_tail + 2'd1;
      if (word_pop)
        word_head <= word_head + 2'd1;
      word_count <= word_count + 3'(push_now) - 3'(word_pop);
    end
    if (push_now) begin
      word_data[word_tail]  <= push_data;
      word_kind[word_tail]  <= push_kind;
      word_last[word_tail]  <= push_last;
      word_upper[word_tail] <= read_pending ? read_upper : head_upper;
    end
  end

  // ==========================================================================
  // ID stream
  // ==========================================================================
  // An entry gives up to three items (first ID, second ID, END). The position
  // marks how many of them have been considered.
  logic [1:0]  position;
  logic [63:0] current_data;
  logic [1:0]  current_kind;
  logic [2:0]  remaining;
  logic        item_load;
  logic        emit;
  logic [1:0]  emit_index;
  logic [2:0]  after_emit;

  assign current_data = word_data[word_head];
  assign current_kind = word_kind[word_head];
  assign item_load    = ~item_valid | item_ready;

  always_comb begin
    remaining[0] = (position == 2'd0) & ((current_kind == KIND_SINGLE)
                 | ((current_kind == KIND_LIST) & (current_data[31:0] != EMPTY_ID)));
    remaining[1] = (position <= 2'd1) & (current_kind == KIND_LIST) & (current_data[63:32] != EMPTY_ID);
    remaining[2] = (current_kind != KIND_LIST) | word_last[word_head];
    if (remaining[0])
      emit_index = 2'd0;
    else if (remaining[1])
      emit_index = 2'd1;
    else
      emit_index = 2'd2;
    after_emit = remaining & ~((3'd2 << emit_index) - 3'd1);
    emit       = (word_count != 3'd0) & (remaining != 3'd0) & item_load;
    word_pop   = (word_count != 3'd0) & ((remaining == 3'd0) | (emit & (after_emit == 3'd0)));
  end

  always_ff @(posedge clk) begin
    if (rst)
      position <= '0;
    else if (word_pop)
      position <= '0;
    else if (emit)
      position <= emit_index + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      item_valid <= 1'b0;
    else if (item_load)
      item_valid <= emit;
    if (emit) begin
      item_end   <= emit_index == 2'd2;
      item_upper <= word_upper[word_head];
      item_id    <= emit_index[0] ? current_data[63:32] : current_data[31:0];
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset, because a random start state holds
  // arbitrary state until then.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (!rst && reset_seen) begin
      assert (!(beat_done && arrived[beat_slot][beat_index]))
        else $error("list beat %0d of slot %0d arrived twice", beat_index, beat_slot);
      assert (!(lrsp_valid && lrsp_ready && allocate_count == release_count))
        else $error("list beat with no list in flight");
    end
  end
`endif

endmodule
