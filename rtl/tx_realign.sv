// Transmit realignment: per-channel byte buffer that turns expanded words into line words.
module tx_realign
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_clear,
  input  logic                 s5_valid,
  input  logic                 s5_assigned,
  input  logic [CHAN_BITS-1:0] s5_chan,
  input  logic                 s5_word,
  input  logic                 s5_sop,
  input  logic                 s5_eop,
  input  logic [3:0]           s5_bytes,
  input  logic [4:0]           s5_length,
  input  logic [8*27-1:0]      s6_line,
  output logic [NUM_CHANNELS-1:0][6:0] chan_level,
  output logic [NUM_CHANNELS-1:0] chan_open,
  output logic                 abort_valid,
  output logic [CHAN_BITS-1:0] abort_chan,
  output logic [2:0]           abort_seq,
  output logic                 cnt_tx_frames,
  output logic [3:0]           cnt_tx_bytes,
  output logic                 cnt_tx_aborts,
  output logic                 s7_valid,
  output logic                 s7_assigned,
  output logic [CHAN_BITS-1:0] s7_chan,
  output logic [71:0]          s7_line
);

  // BUFFER DEPTH
  // tx_sched reads a word when its lower bound of the level that the slot will find is below 9.
  // At that decision the words in the SRAM and at the CRC count 6 bytes but can expand to 27
  // (nine escaped data bytes, four escaped FCS bytes and the flag), and the S4 word can still
  // gain 4 FCS escapes. If no slot in flight finds the buffer short, the level found is at most
  // 8 + 21 + 21 + 4 = 54 bytes. If one does, at most 2 bytes stay after it (an abort) and at
  // most the three younger words follow, 2 + 3 * 18 = 56. The word read adds up to 27 and the
  // slot takes 9, so 83 bytes meet in the merge and 74 stay. A frame never runs dry while its
  // words are readable, because the bound is never above the true level.
  localparam int BUF_BYTES = 74;
  localparam int MERGE_BYTES = BUF_BYTES + LANES;
  localparam int LEVEL_BITS = 7;
  localparam int APPEND_BYTES = 27;
  localparam int ABORT_BYTES = 3;             // 0x7D 0x7E and one more flag

  // CHANNEL STATE
  logic [LEVEL_BITS-1:0] level [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] open;
  logic [2:0]            frame_seq [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      chan_level[c] = level[c];
    end
  end

  assign chan_open = open;

  // S5 PLAN
  // The byte count of every slot is settled here, a cycle before the bytes move, so the merge
  // in S6 needs no arithmetic on the loop.
  logic [LEVEL_BITS-1:0] level_in;
  logic                  open_in;
  logic [2:0]            seq_in;
  logic                  append;
  logic                  drop;
  logic                  open_after;
  logic [LEVEL_BITS-1:0] avail;
  logic                  abort;
  logic [LEVEL_BITS-1:0] avail_line;
  logic [LEVEL_BITS-1:0] take;
  logic [LEVEL_BITS-1:0] level_out;

  always_comb begin
    level_in = '0;
    open_in  = 1'b0;
    seq_in   = 3'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (s5_chan == CHAN_BITS'(c)) begin
        level_in = level[c];
        open_in  = open[c];
        seq_in   = frame_seq[c];
      end
    end
    append     = s5_word && (s5_sop || open_in);
    drop       = s5_word && !append;
    open_after = append ? !s5_eop : open_in;
    avail      = level_in + (s5_word ? LEVEL_BITS'(s5_length) : '0);
    abort      = open_after && avail < LEVEL_BITS'(LANES);
    avail_line = avail + (abort ? LEVEL_BITS'(ABORT_BYTES) : '0);
    take       = (avail_line >= LEVEL_BITS'(LANES)) ? LEVEL_BITS'(LANES) : avail_line;
    level_out  = avail_line - take;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n || bist_clear) begin
        level[c]     <= '0;
        open[c]      <= 1'b0;
        frame_seq[c] <= 3'd0;
      end else if (s5_assigned && s5_chan == CHAN_BITS'(c)) begin
        level[c]     <= level_out;
        open[c]      <= open_after && !abort;
        frame_seq[c] <= frame_seq[c] + {2'd0, append && s5_sop};
      end
    end
  end

  // COUNTS AND ABORT
  // A frame is counted when its eop word enters the buffer, since nothing can abort it after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_tx_frames <= 1'b0;
      cnt_tx_bytes  <= 4'd0;
      cnt_tx_aborts <= 1'b0;
      abort_valid   <= 1'b0;
    end else begin
      cnt_tx_frames <= s5_assigned && append && s5_eop;
      cnt_tx_bytes  <= (s5_assigned && append) ? s5_bytes : 4'd0;
      cnt_tx_aborts <= s5_assigned && abort;
      abort_valid   <= s5_assigned && abort;
    end
    abort_chan <= s5_chan;
    abort_seq  <= seq_in;
  end

  // S6 REGISTERS
  logic                  s6_valid;
  logic                  s6_assigned;
  logic [CHAN_BITS-1:0]  s6_chan;
  logic [LEVEL_BITS-1:0] s6_level;
  logic [LEVEL_BITS-1:0] s6_avail;
  logic                  s6_drop;
  logic                  s6_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid    <= 1'b0;
      s6_assigned <= 1'b0;
    end else begin
      s6_valid    <= s5_valid;
      s6_assigned <= s5_assigned;
    end
    s6_chan  <= s5_chan;
    s6_level <= level_in;
    s6_avail <= avail_line;
    s6_drop  <= drop;
    s6_abort <= abort;
  end

  // S6 MERGE
  // Byte p of a buffer is in bits [8p+7:8p], byte 0 leaves first.
  logic [8*BUF_BYTES-1:0]    buffer [NUM_CHANNELS];
  logic [8*BUF_BYTES-1:0]    current;
  logic [8*APPEND_BYTES-1:0] incoming;
  logic [8*MERGE_BYTES-1:0]  placed;
  logic [8*MERGE_BYTES-1:0]  merged;
  logic [71:0]               line;

  always_comb begin
    current = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (s6_chan == CHAN_BITS'(c)) begin
        current = buffer[c];
      end
    end
  end

  always_comb begin
    if (s6_abort) begin
      incoming = {{(APPEND_BYTES-ABORT_BYTES){8'h7E}}, 8'h7E, 8'h7E, 8'h7D};
    end else if (s6_drop) begin
      incoming = {APPEND_BYTES{8'h7E}};
    end else begin
      incoming = s6_line;
    end
  end

  assign placed = {{(8*(MERGE_BYTES-APPEND_BYTES)){1'b0}}, incoming} << (8 * s6_level);

  always_comb begin
    merged = placed;
    for (int p = 0; p < BUF_BYTES; p++) begin
      if (LEVEL_BITS'(p) < s6_level) begin
        merged[8*p +: 8] = current[8*p +: 8];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      line[71-8*l -: 8] = (s6_assigned && LEVEL_BITS'(l) < s6_avail) ? merged[8*l +: 8] : 8'h7E;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_buffer
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((s6_assigned && s6_chan == CHAN_BITS'(c)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [8*BUF_BYTES-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= merged[8*MERGE_BYTES-1 : 8*LANES];
    end

    assign buffer[c] = value;
  end

  // S7 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid    <= 1'b0;
      s7_assigned <= 1'b0;
    end else begin
      s7_valid    <= s6_valid;
      s7_assigned <= s6_assigned;
    end
    s7_chan <= s6_chan;
    s7_line <= line;
  end

endmodule
