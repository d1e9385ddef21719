// Transmit slot scheduler: calendar lookup and the per-channel FIFO read decision.
module tx_sched
  import pos_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_hold,
  input  logic                              bist_clear,
  input  logic                              map_tx_req,
  input  logic [3:0]                        map_tx_slot,
  input  logic [47:0]                       cfg_tx_cal,
  input  logic                              cfg_tx_cal_commit,
  output logic                              cfg_tx_cal_loaded,
  input  logic                              release_valid,
  input  logic [CHAN_BITS-1:0]              release_chan,
  input  logic [$clog2(REGION_WORDS+1)-1:0] release_count,
  input  logic                              known_valid,     // S3 word, data length known
  input  logic [CHAN_BITS-1:0]              known_chan,
  input  logic [4:0]                        known_base,
  input  logic [3:0]                        known_escapes,
  input  logic                              exact_valid,     // S4 eop word, FCS escapes known
  input  logic [CHAN_BITS-1:0]              exact_chan,
  input  logic [2:0]                        exact_extra,
  input  logic                              s5_assigned,     // S5 slot, planned in tx_realign
  input  logic [CHAN_BITS-1:0]              s5_chan,
  input  logic                              s5_word,
  input  logic                              s5_count,
  input  logic [4:0]                        s5_length,
  input  logic [NUM_CHANNELS-1:0][6:0]      chan_level,      // planned realignment level
  input  logic [NUM_CHANNELS-1:0]           chan_open,
  output logic                              rd_en,
  output logic [7:0]                        rd_addr,
  output logic [CHAN_BITS-1:0]              rd_chan,
  output logic                              s2_valid,
  output logic                              s2_assigned,
  output logic [CHAN_BITS-1:0]              s2_chan,
  output logic                              s2_word,
  output logic                              s2_count,
  output logic                              sched_idle
);

  localparam int OCC_BITS = $clog2(REGION_WORDS + 1);
  localparam int PTR_BITS = $clog2(REGION_WORDS);

  // READ RULE
  // need_level is the line bytes one slot takes. A word whose length is still unknown at the
  // decision counts as its minimum, min_word (1 data byte, 4 FCS bytes and the closing flag).
  // The bound is sound because a word dropped at the read side is replaced by as many flags.
  localparam int NEED_LEVEL = LANES;
  localparam int MIN_WORD = 6;

  // S0
  logic                 req_q;
  logic [3:0]           slot_q;
  logic [47:0]          cal_program;
  logic                 commit_q;
  logic [47:0]          cal_work;
  logic                 cal_load;
  logic [2:0]           slot_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q    <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      req_q    <= map_tx_req;
      commit_q <= cfg_tx_cal_commit;
    end
    slot_q      <= map_tx_slot;
    cal_program <= cfg_tx_cal;
  end

  assign cal_load = req_q && slot_q == 4'd0 && commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        cal_work[3*s +: 3] <= 3'(s % NUM_CHANNELS);
      end
      cfg_tx_cal_loaded <= 1'b0;
    end else begin
      if (cal_load) begin
        cal_work <= cal_program;
      end
      cfg_tx_cal_loaded <= cal_load;
    end
  end

  // The round that starts at a loading slot 0 already uses the new calendar.
  assign slot_code = cal_load ? cal_program[2:0] : cal_work[3*slot_q +: 3];

  // S1
  logic                 s1_valid;
  logic                 s1_assigned;
  logic [CHAN_BITS-1:0] s1_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_assigned <= 1'b0;
    end else begin
      s1_valid    <= req_q;
      s1_assigned <= req_q && 4'(slot_code) < 4'(NUM_CHANNELS);
    end
    s1_chan <= CHAN_BITS'(slot_code);
  end

  // CHANNEL STATE
  logic signed [7:0]     in_flight_bytes [NUM_CHANNELS];
  logic signed [8:0]     lower_bound [NUM_CHANNELS];
  logic [OCC_BITS-1:0]   readable [NUM_CHANNELS];
  logic [PTR_BITS-1:0]   read_ptr [NUM_CHANNELS];
  logic [2:0]            in_flight [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] primed;
  logic [NUM_CHANNELS-1:0] select;
  logic [NUM_CHANNELS-1:0] busy;
  logic [NUM_CHANNELS-1:0] active;
  logic [NUM_CHANNELS-1:0] may_read;
  logic [NUM_CHANNELS-1:0] chan_read;
  logic [NUM_CHANNELS-1:0] chan_count;
  logic                  read;
  logic                  count;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      select[c]   = s1_assigned && s1_chan == CHAN_BITS'(c);
      lower_bound[c] = 9'(signed'({1'b0, chan_level[c]})) + 9'(in_flight_bytes[c]);
      busy[c]     = chan_level[c] != 7'd0 || in_flight[c] != 3'd0;
      active[c]   = busy[c] || chan_open[c];
      may_read[c] = primed[c] && readable[c] != '0 && lower_bound[c] < 9'(NEED_LEVEL)
                 && !bist_clear && (!bist_hold || active[c]);
    end
  end

  // Each channel's state takes its own select term, which keeps the wide OR off its update.
  assign chan_read  = select & may_read;
  assign chan_count = select & (may_read | busy);
  assign read       = |chan_read;
  assign count      = |chan_count;

  // The read decision comes last, so both outcomes are formed ahead of it.
  logic [OCC_BITS-1:0] readable_added [NUM_CHANNELS];
  logic [2:0]          in_flight_left [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      readable_added[c] = readable[c] + ((release_valid && release_chan == CHAN_BITS'(c)) ? release_count : '0);
      in_flight_left[c] = in_flight[c] - {2'b00, s5_assigned && s5_word && s5_chan == CHAN_BITS'(c)};
    end
  end

  // FIFO READ
  // The macro registers the address and enable at the end of S1.
  always_comb begin
    rd_addr = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (s1_chan == CHAN_BITS'(c)) begin
        rd_addr = 8'(c * REGION_WORDS) + 8'(read_ptr[c]);
      end
    end
  end

  assign rd_en   = read;
  assign rd_chan = s1_chan;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n || bist_clear) begin
        read_ptr[c] <= '0;
        readable[c] <= '0;
        in_flight[c] <= 3'd0;
        primed[c]   <= 1'b0;
      end else begin
        if (chan_read[c]) begin
          if (read_ptr[c] == PTR_BITS'(REGION_WORDS - 1)) begin
            read_ptr[c] <= '0;
          end else begin
            read_ptr[c] <= read_ptr[c] + PTR_BITS'(1);
          end
        end
        if (chan_read[c]) begin
          readable[c]  <= readable_added[c] - OCC_BITS'(1);
          in_flight[c] <= in_flight_left[c] + 3'd1;
        end else begin
          readable[c]  <= readable_added[c];
          in_flight[c] <= in_flight_left[c];
        end
        if (select[c]) begin
          primed[c] <= 1'b1;
        end
      end
    end
  end

  // LOWER BOUND OF THE REALIGNMENT LEVEL
  // lower_bound = planned level + in_flight_bytes, where in_flight_bytes sums over the slots of
  // the channel between S2 and S5 (word length as known so far - line bytes taken). Each stage
  // that learns more adds its correction, and S5 hands the slot over to the planned level.
  // The S1 decision and the escape counts of S3 and S4 arrive last. Every other term is summed
  // first, once for each outcome of the decision. The escape counts are then added to the low
  // five bits of each sum, and their carry picks the top three bits with or without one added.
  localparam logic signed [7:0] READ_STEP  = 8'(MIN_WORD - NEED_LEVEL);
  localparam logic signed [7:0] COUNT_STEP = 8'(-NEED_LEVEL);

  logic [7:0] other_bytes [NUM_CHANNELS];
  logic [3:0] known_part [NUM_CHANNELS];
  logic [2:0] exact_part [NUM_CHANNELS];
  logic [7:0] early_sum [NUM_CHANNELS][3];
  logic [2:0] early_high [NUM_CHANNELS][3];
  logic [5:0] late_low [NUM_CHANNELS][3];
  logic [7:0] step_next [NUM_CHANNELS][3];   // idle, read, count

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      other_bytes[c] = ((s5_assigned && s5_chan == CHAN_BITS'(c) && s5_count) ? 8'(NEED_LEVEL) : 8'd0)
                     - ((s5_assigned && s5_chan == CHAN_BITS'(c) && s5_word) ? {3'd0, s5_length} : 8'd0)
                     + ((known_valid && known_chan == CHAN_BITS'(c)) ? {3'd0, known_base} : 8'd0);
      known_part[c]  = (known_valid && known_chan == CHAN_BITS'(c)) ? known_escapes : 4'd0;
      exact_part[c]  = (exact_valid && exact_chan == CHAN_BITS'(c)) ? exact_extra : 3'd0;

      // Sums for each outcome of the read decision
      early_sum[c][0] = in_flight_bytes[c] + other_bytes[c];
      early_sum[c][1] = in_flight_bytes[c] + other_bytes[c] + READ_STEP;
      early_sum[c][2] = in_flight_bytes[c] + other_bytes[c] + COUNT_STEP;

      // Escape counts last
      for (int o = 0; o < 3; o++) begin
        early_high[c][o] = early_sum[c][o][7:5] + 3'd1;
        late_low[c][o]   = {1'b0, early_sum[c][o][4:0]} + {2'b00, known_part[c]} + {3'b000, exact_part[c]};
        step_next[c][o]  = {late_low[c][o][5] ? early_high[c][o] : early_sum[c][o][7:5], late_low[c][o][4:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n || bist_clear) begin
        in_flight_bytes[c] <= '0;
      end else if (chan_read[c]) begin
        in_flight_bytes[c] <= step_next[c][1];
      end else if (chan_count[c]) begin
        in_flight_bytes[c] <= step_next[c][2];
      end else begin
        in_flight_bytes[c] <= step_next[c][0];
      end
    end
  end

  // S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_assigned <= 1'b0;
      s2_word     <= 1'b0;
      s2_count    <= 1'b0;
    end else begin
      s2_valid    <= s1_valid;
      s2_assigned <= s1_assigned;
      s2_word     <= read;
      s2_count    <= count;
    end
    s2_chan <= s1_chan;
  end

  assign sched_idle = !(|active) && !read;

endmodule
