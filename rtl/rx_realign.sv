// Receive realignment: kept bytes appended to the channel's leftover and packed words taken out.
module rx_realign
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // word one stage upstream
  input  logic [NUM_CHANNELS-1:0] ahead_select,
  input  logic                 ahead_follows,  // same channel as the word in this stage
  input  logic [3:0]           ahead_count,
  input  logic [3:0]           ahead_carried,
  input  logic                 ahead_end,
  input  logic                 ahead_end_bad,
  input  logic [3:0]           ahead_length,
  input  logic                 ahead_start,
  input  logic                 ahead_open,

  input  logic                 in_valid,
  input  logic [NUM_CHANNELS-1:0] in_select,
  input  logic [CHAN_BITS-1:0] in_chan,
  input  logic [71:0]          in_data,

  output logic                 out_valid,
  output logic [CHAN_BITS-1:0] out_chan,
  output logic [71:0]          out_data,
  output logic [3:0]           out_count,
  output logic                 out_sop,
  output logic [3:0]           out_sop_lane,
  output logic                 out_eop,
  output logic [3:0]           out_eop_lane,
  output logic                 out_eop_bad    // runt or abort, whatever the FCS
);

  // CONTEXT STATE
  logic [3:0] count_state [NUM_CHANNELS];   // leftover bytes, 0 to 9
  logic       end_state [NUM_CHANNELS];     // a closed frame ends inside the leftover
  logic       start_state [NUM_CHANNELS];   // the open frame starts inside the leftover
  logic       started_state [NUM_CHANNELS]; // the open frame has bytes on the output

  // CONTEXT DATA
  logic [71:0] left_state [NUM_CHANNELS];
  logic [3:0]  end_lane_state [NUM_CHANNELS];
  logic        end_bad_state [NUM_CHANNELS];
  logic [3:0]  start_lane_state [NUM_CHANNELS];

  // NEXT CONTEXT
  logic [3:0]  count_next;
  logic        end_next;
  logic [3:0]  end_lane_next;
  logic        end_bad_next;
  logic        start_next;
  logic [3:0]  start_lane_next;
  logic        started_next;
  logic [71:0] left_next;

  // CONTEXT READ AHEAD
  // The context is read one stage early with the upstream word's channel. When that word follows one of its own
  // channel, the context being written this cycle is taken instead, so the loop holds only the merge and this mux.
  logic [3:0]  count_read;
  logic        end_read;
  logic        start_read;
  logic        started_read;
  logic [71:0] left_read;
  logic [3:0]  end_lane_read;
  logic        end_bad_read;
  logic [3:0]  start_lane_read;

  always_comb begin
    count_read = '0;
    end_read = 1'b0;
    start_read = 1'b0;
    started_read = 1'b0;
    left_read = '0;
    end_lane_read = '0;
    end_bad_read = 1'b0;
    start_lane_read = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      count_read |= count_state[c] & {4{ahead_select[c]}};
      end_read |= end_state[c] & ahead_select[c];
      start_read |= start_state[c] & ahead_select[c];
      started_read |= started_state[c] & ahead_select[c];
      left_read |= left_state[c] & {72{ahead_select[c]}};
      end_lane_read |= end_lane_state[c] & {4{ahead_select[c]}};
      end_bad_read |= end_bad_state[c] & ahead_select[c];
      start_lane_read |= start_lane_state[c] & {4{ahead_select[c]}};
    end
  end

  logic [3:0]  count_ahead;
  logic [3:0]  ctx_count;
  logic [15:0] ctx_count_hot;
  logic        ctx_end;
  logic        ctx_start;
  logic        ctx_started;
  logic [71:0] ctx_left;
  logic [3:0]  ctx_end_lane;
  logic        ctx_end_bad;
  logic [3:0]  ctx_start_lane;

  assign count_ahead = ahead_follows ? count_next : count_read;

  always_ff @(posedge clk) begin
    ctx_count <= count_ahead;
    for (int v = 0; v < 16; v++) begin
      ctx_count_hot[v] <= int'(count_ahead) == v;
    end
    if (ahead_follows) begin
      ctx_end <= end_next;
      ctx_start <= start_next;
      ctx_started <= started_next;
      ctx_left <= left_next;
      ctx_end_lane <= end_lane_next;
      ctx_end_bad <= end_bad_next;
      ctx_start_lane <= start_lane_next;
    end else begin
      ctx_end <= end_read;
      ctx_start <= start_read;
      ctx_started <= started_read;
      ctx_left <= left_read;
      ctx_end_lane <= end_lane_read;
      ctx_end_bad <= end_bad_read;
      ctx_start_lane <= start_lane_read;
    end
  end

  // WORD TERMS AHEAD
  // Everything that depends on the word alone is worked out a stage early. The full test is looked up for every
  // leftover count, and the sums that the context count meets are reduced to one offset each.
  logic [3:0]  word_count;
  logic [3:0]  word_carried;
  logic        word_end;
  logic        word_end_bad;
  logic        word_start;
  logic        word_open;
  logic [15:0] full_keep;        // full word at this leftover count, word kept whole
  logic [15:0] full_drop;        // full word at this leftover count, runt or abort dropped
  logic [LANES-1:0] carried_hot;
  logic [15:0] length_hot;
  logic [4:0]  total_drop;       // total minus the leftover count, runt or abort dropped
  logic [4:0]  end_offset;       // new end lane minus the leftover count
  logic [4:0]  length_negated;

  logic [4:0]  keep_threshold;
  logic [4:0]  drop_threshold;

  always_comb begin
    keep_threshold = 5'd9 + 5'(ahead_open) - 5'(ahead_count);
    drop_threshold = 5'd9 + 5'(ahead_open) + 5'(ahead_length) + 5'(ahead_carried) - 5'(ahead_count);
  end

  always_ff @(posedge clk) begin
    word_count <= ahead_count;
    word_carried <= ahead_carried;
    word_end <= ahead_end;
    word_end_bad <= ahead_end_bad;
    word_start <= ahead_start;
    word_open <= ahead_open;
    for (int v = 0; v < 16; v++) begin
      full_keep[v] <= 5'(v) >= keep_threshold;
      full_drop[v] <= 5'(v) >= drop_threshold;
      length_hot[v] <= int'(ahead_length) == v;
    end
    for (int k = 0; k < LANES; k++) begin
      carried_hot[k] <= int'(ahead_carried) == k;
    end
    total_drop <= 5'(ahead_count) - 5'(ahead_carried) - 5'(ahead_length);
    end_offset <= 5'(ahead_carried) - 5'd1;
    length_negated <= 5'd0 - 5'(ahead_length);
  end

  // DROP OF AN UNSENT RUNT OR ABORT
  // A runt or abort whose bytes are all still here is removed: its older bytes from the leftover tail, its new ones
  // from the head of the word.
  logic        drop;
  logic [7:0]  new_byte [LANES];
  logic [7:0]  new_after [LANES];
  logic [7:0]  new_select [LANES];
  logic [15:0] kept_hot_drop;
  logic [15:0] kept_hot;
  logic [4:0]  total;

  always_comb begin
    drop = word_end && word_end_bad && !ctx_started;
    for (int j = 0; j < LANES; j++) begin
      new_byte[j] = in_data[71 - 8*j -: 8];
      new_after[j] = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j + k < LANES; j++) begin
        new_after[j] |= new_byte[j + k] & {8{carried_hot[k]}};
      end
    end
    for (int v = 0; v < 16; v++) begin
      kept_hot_drop[v] = 1'b0;
      for (int u = v; u < 16; u++) begin
        kept_hot_drop[v] |= ctx_count_hot[u] & length_hot[u - v];
      end
    end
    new_select = drop ? new_after : new_byte;
    kept_hot = drop ? kept_hot_drop : ctx_count_hot;
    total = 5'(ctx_count) + (drop ? total_drop : 5'(word_count));
  end

  // MERGE
  logic [7:0] merged [2*LANES];

  always_comb begin
    for (int p = 0; p < 2*LANES; p++) begin
      merged[p] = '0;
      for (int l = 0; l <= LANES; l++) begin
        if (p < l) begin
          merged[p] |= ctx_left[71 - 8*p -: 8] & {8{kept_hot[l]}};
        end else if (p - l < LANES) begin
          merged[p] |= new_select[p - l] & {8{kept_hot[l]}};
        end
      end
    end
  end

  // EMISSION CLASS
  // A full word leaves once nine bytes are free to go. Otherwise a word leaves only when it closes a frame, and then
  // it stops at that frame's last byte, so a word that starts a frame is always full.
  logic        new_end;
  logic        emit_full;
  logic        emit_old_end;
  logic        emit_new_end;
  logic        emit_none;

  always_comb begin
    new_end = word_end && !drop;
    emit_full = |(ctx_count_hot & (drop ? full_drop : full_keep));
    emit_old_end = !emit_full && ctx_end;
    emit_new_end = !emit_full && !ctx_end && new_end;
    emit_none = !emit_full && !ctx_end && !new_end;
  end

  // MARKS AND CONTROL PER CLASS
  // Each class has a fixed emit count, so the marks and the next control state are worked out for all four at once
  // and the class picks one.
  typedef struct packed {
    logic [4:0] emit;
    logic       eop;
    logic [3:0] eop_lane;
    logic       eop_bad;
    logic       sop;
    logic [3:0] sop_lane;
    logic [3:0] count;
    logic       end_flag;
    logic [3:0] end_lane;
    logic       end_bad;
    logic       start_flag;
    logic [3:0] start_lane;
    logic       started;
  } result_t;

  logic       old_start;
  logic [4:0] old_end_lane;
  logic [4:0] new_end_lane;
  logic [4:0] old_start_lane;
  logic [4:0] new_start_lane;

  // A frame that ends with no byte in this word ends on the held-back byte, the last one of the leftover.
  always_comb begin
    old_end_lane = 5'(ctx_end_lane);
    new_end_lane = 5'(ctx_count) + end_offset;
    old_start = ctx_start && !drop;
    old_start_lane = 5'(ctx_start_lane);
    new_start_lane = 5'(ctx_count) + (drop ? length_negated : 5'(word_carried));
  end

  function automatic result_t evaluate(input logic [4:0] emit);
    result_t r;
    r.emit = emit;
    if (ctx_end && old_end_lane < emit) begin
      r.eop = 1'b1;
      r.eop_lane = old_end_lane[3:0];
      r.eop_bad = ctx_end_bad;
    end else if (new_end && new_end_lane < emit) begin
      r.eop = 1'b1;
      r.eop_lane = new_end_lane[3:0];
      r.eop_bad = word_end_bad;
    end else begin
      r.eop = 1'b0;
      r.eop_lane = '0;
      r.eop_bad = 1'b0;
    end
    if (word_start && new_start_lane < emit) begin
      r.sop = 1'b1;
      r.sop_lane = new_start_lane[3:0];
    end else if (old_start && old_start_lane < emit) begin
      r.sop = 1'b1;
      r.sop_lane = old_start_lane[3:0];
    end else begin
      r.sop = 1'b0;
      r.sop_lane = '0;
    end
    r.count = 4'(total - emit);
    if (new_end && new_end_lane >= emit) begin
      r.end_flag = 1'b1;
      r.end_lane = 4'(new_end_lane - emit);
      r.end_bad = word_end_bad;
    end else if (ctx_end && old_end_lane >= emit) begin
      r.end_flag = 1'b1;
      r.end_lane = 4'(old_end_lane - emit);
      r.end_bad = ctx_end_bad;
    end else begin
      r.end_flag = 1'b0;
      r.end_lane = '0;
      r.end_bad = 1'b0;
    end
    if (word_start && new_start_lane >= emit) begin
      r.start_flag = 1'b1;
      r.start_lane = 4'(new_start_lane - emit);
    end else if (old_start && old_start_lane >= emit) begin
      r.start_flag = 1'b1;
      r.start_lane = 4'(old_start_lane - emit);
    end else begin
      r.start_flag = 1'b0;
      r.start_lane = '0;
    end
    if (word_start) begin
      r.started = word_open && new_start_lane < emit;
    end else if (old_start) begin
      r.started = word_open && old_start_lane < emit;
    end else begin
      r.started = word_open && ctx_started;
    end
    return r;
  endfunction

  result_t result_full;
  result_t result_old_end;
  result_t result_new_end;
  result_t result_none;
  result_t result;

  always_comb begin
    result_full = evaluate(5'd9);
    result_old_end = evaluate(old_end_lane + 5'd1);
    result_new_end = evaluate(new_end_lane + 5'd1);
    result_none = evaluate(5'd0);
    result = (result_full & {$bits(result_t){emit_full}})
           | (result_old_end & {$bits(result_t){emit_old_end}})
           | (result_new_end & {$bits(result_t){emit_new_end}})
           | (result_none & {$bits(result_t){emit_none}});
    count_next = result.count;
    end_next = result.end_flag;
    end_lane_next = result.end_lane;
    end_bad_next = result.end_bad;
    start_next = result.start_flag;
    start_lane_next = result.start_lane;
    started_next = result.started;
  end

  // NEXT LEFTOVER BYTES
  // After a word that closes the new end, the leftover is the word's bytes after the carried ones, whatever the old
  // count was.
  logic [71:0] left_full;
  logic [71:0] left_old_end;
  logic [71:0] left_keep;
  logic [71:0] left_new_end;

  always_comb begin
    left_old_end = '0;
    for (int q = 0; q < LANES; q++) begin
      left_full[71 - 8*q -: 8] = merged[q + LANES];
      left_keep[71 - 8*q -: 8] = merged[q];
      left_new_end[71 - 8*q -: 8] = new_after[q];
      for (int n = 1; n <= LANES; n++) begin
        if (int'(ctx_end_lane) + 1 == n) begin
          left_old_end[71 - 8*q -: 8] = merged[q + n];
        end
      end
    end
    left_next = (left_full & {72{emit_full}})
              | (left_old_end & {72{emit_old_end}})
              | (left_new_end & {72{emit_new_end}})
              | (left_keep & {72{emit_none}});
  end

  // CONTEXT WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        count_state[c] <= '0;
        end_state[c] <= 1'b0;
        start_state[c] <= 1'b0;
        started_state[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (in_select[c]) begin
          count_state[c] <= count_next;
          end_state[c] <= end_next;
          start_state[c] <= start_next;
          started_state[c] <= started_next;
        end
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    logic        gated_clk;
    logic [71:0] left_q;
    logic [3:0]  end_lane_q;
    logic        end_bad_q;
    logic [3:0]  start_lane_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_select[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      left_q <= left_next;
      end_lane_q <= end_lane_next;
      end_bad_q <= end_bad_next;
      start_lane_q <= start_lane_next;
    end

    assign left_state[c] = left_q;
    assign end_lane_state[c] = end_lane_q;
    assign end_bad_state[c] = end_bad_q;
    assign start_lane_state[c] = start_lane_q;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && result.emit != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_chan <= in_chan;
    for (int q = 0; q < LANES; q++) begin
      out_data[71 - 8*q -: 8] <= merged[q];
    end
    out_count <= result.emit[3:0];
    out_sop <= result.sop;
    out_sop_lane <= result.sop_lane;
    out_eop <= result.eop;
    out_eop_lane <= result.eop_lane;
    out_eop_bad <= result.eop_bad;
  end

endmodule
