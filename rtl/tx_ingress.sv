// Transmit ingress from the traffic manager into the per-channel FIFO regions.
module tx_ingress
  import pos_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_pin_n,        // partition pin, one cycle ahead of rst_n
  input  logic                               rst_n,
  input  logic                               bist_hold,
  input  logic                               bist_clear,
  input  logic [7:0]                         cfg_tx_threshold,
  input  logic                               tm_tx_valid,
  input  logic [71:0]                        tm_tx_data,
  input  logic [3:0]                         tm_tx_bytes,
  input  logic                               tm_tx_sop,
  input  logic                               tm_tx_eop,
  input  logic [CHAN_BITS-1:0]               tm_tx_chan,
  output logic [NUM_CHANNELS-1:0]            tm_tx_ready,
  input  logic                               rd_valid,
  input  logic [CHAN_BITS-1:0]               rd_chan,
  input  logic                               abort_valid,
  input  logic [CHAN_BITS-1:0]               abort_chan,
  input  logic [2:0]                         abort_seq,
  output logic                               wr_en,
  output logic [7:0]                         wr_addr,
  output logic [71:0]                        wr_data,
  output logic [5:0]                         wr_tag,
  output logic                               release_valid,
  output logic [CHAN_BITS-1:0]               release_chan,
  output logic [$clog2(REGION_WORDS+1)-1:0]  release_count,
  output logic                               ingress_idle
);

  localparam int OCC_BITS = $clog2(REGION_WORDS + 1);
  localparam int PTR_BITS = $clog2(REGION_WORDS);
  localparam int FULL_LEVEL = REGION_WORDS - 1;     // lowest occupancy at which ready falls

  logic clear;

  assign clear = !rst_n || bist_clear;

  // THRESHOLD
  // The clamp to FULL_LEVEL keeps a frame longer than its region from stalling once ready falls.
  logic [7:0]          threshold_q;
  logic [OCC_BITS-1:0] start_level;

  always_ff @(posedge clk) begin
    threshold_q <= cfg_tx_threshold;
    if (threshold_q == 8'd0) begin
      start_level <= OCC_BITS'(1);
    end else if (threshold_q > 8'(FULL_LEVEL)) begin
      start_level <= OCC_BITS'(FULL_LEVEL);
    end else begin
      start_level <= OCC_BITS'(threshold_q);
    end
  end

  // PIN REGISTERS
  logic                          in_valid;
  logic [71:0]                   in_data;
  logic [3:0]                    in_bytes;
  logic                          in_sop;
  logic                          in_eop;
  logic [CHAN_BITS-1:0]          in_chan;
  logic [NUM_CHANNELS-1:0]       ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tm_tx_valid;
    end
    in_data    <= tm_tx_data;
    in_bytes   <= tm_tx_bytes;
    in_sop     <= tm_tx_sop;
    in_eop     <= tm_tx_eop;
    in_chan    <= tm_tx_chan;
    ready_seen <= tm_tx_ready;
  end

  // ACCEPT AND DISCARD
  logic [NUM_CHANNELS-1:0] discard;
  logic [NUM_CHANNELS-1:0] keep_chan;
  logic [NUM_CHANNELS-1:0] sop_chan;
  logic                    keep;
  logic [3:0]              bytes_norm;
  logic [71:0]             data_kept;

  always_comb begin
    keep_chan = '0;
    sop_chan  = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (in_valid && in_chan == CHAN_BITS'(c) && ready_seen[c]) begin
        sop_chan[c]  = in_sop;
        keep_chan[c] = in_sop || !discard[c];
      end
    end
  end

  assign keep = |keep_chan;

  always_comb begin
    if (!in_eop || in_bytes == 4'd0 || in_bytes > 4'd9) begin
      bytes_norm = 4'd9;
    end else begin
      bytes_norm = in_bytes;
    end
  end

  // Lanes past the byte count are written as zero, so tx_crc finds no escape in them and needs
  // no lane mask on its escape count.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      data_kept[71-8*l -: 8] = (4'(l) < bytes_norm) ? in_data[71-8*l -: 8] : 8'h00;
    end
  end

  // FRAME SEQUENCE AND DISCARD RULE
  // An abort arms the discard only while this side is still inside the aborted frame, so a
  // frame whose sop was already accepted is never cut.
  logic [2:0] frame_seq [NUM_CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (clear) begin
        discard[c]   <= 1'b1;
        frame_seq[c] <= 3'd0;
      end else if (sop_chan[c]) begin
        discard[c]   <= 1'b0;
        frame_seq[c] <= frame_seq[c] + 3'd1;
      end else if (abort_valid && abort_chan == CHAN_BITS'(c) && abort_seq == frame_seq[c]) begin
        discard[c]   <= 1'b1;
      end
    end
  end

  // START RULE
  // Each kept word carries whether its frame has started: eop written, start level reached, or
  // the frame already started.
  logic [OCC_BITS-1:0] tail_count [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] tail_started;
  logic [OCC_BITS-1:0] count_now;
  logic                word_release;

  always_comb begin
    count_now    = OCC_BITS'(1);
    word_release = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (in_chan == CHAN_BITS'(c)) begin
        count_now    = in_sop ? OCC_BITS'(1) : tail_count[c] + OCC_BITS'(1);
        word_release = (!in_sop && tail_started[c]) || in_eop || count_now >= start_level;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (clear) begin
        tail_count[c]   <= '0;
        tail_started[c] <= 1'b0;
      end else if (keep_chan[c]) begin
        tail_started[c] <= word_release && !in_eop;
        if (in_eop) begin
          tail_count[c] <= '0;
        end else if (!word_release) begin
          tail_count[c] <= count_now;
        end
      end
    end
  end

  // OCCUPANCY AND READY
  // Occupancy counts kept words from the pin register on until they are read. Ready is set for
  // the next edge, so it must leave room for a word on the pins now and one at that edge.
  logic [OCC_BITS-1:0] occupancy [NUM_CHANNELS];
  logic [OCC_BITS:0]   occupancy_ahead [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      occupancy_ahead[c] = {1'b0, occupancy[c]} + {{OCC_BITS{1'b0}}, keep_chan[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (clear) begin
        occupancy[c] <= '0;
      end else begin
        occupancy[c] <= occupancy_ahead[c][OCC_BITS-1:0]
                      - {{(OCC_BITS-1){1'b0}}, rd_valid && rd_chan == CHAN_BITS'(c)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      tm_tx_ready[c] <= rst_pin_n && !bist_hold && !bist_clear
                     && occupancy_ahead[c] <= (OCC_BITS+1)'(REGION_WORDS - 2);
    end
  end

  // WRITE ADDRESS
  logic [PTR_BITS-1:0] write_ptr [NUM_CHANNELS];
  logic [7:0]          write_addr;

  always_comb begin
    write_addr = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (in_chan == CHAN_BITS'(c)) begin
        write_addr = 8'(c * REGION_WORDS) + 8'(write_ptr[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (clear) begin
        write_ptr[c] <= '0;
      end else if (keep_chan[c]) begin
        if (write_ptr[c] == PTR_BITS'(REGION_WORDS - 1)) begin
          write_ptr[c] <= '0;
        end else begin
          write_ptr[c] <= write_ptr[c] + PTR_BITS'(1);
        end
      end
    end
  end

  // WRITE REGISTERS
  logic                 write_release;
  logic                 write_sop;
  logic [CHAN_BITS-1:0] write_chan;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= keep;
    end
    write_release <= word_release;
    write_sop     <= in_sop;
    write_chan    <= in_chan;
    wr_addr       <= write_addr;
    wr_data       <= data_kept;
    wr_tag        <= {in_sop, in_eop, bytes_norm};
  end

  // RELEASE TO THE READ SIDE
  // Words of a frame that has not started are held. A sop also releases the held words of a
  // frame that never sent its eop.
  logic [OCC_BITS-1:0] held [NUM_CHANNELS];
  logic [OCC_BITS-1:0] held_sel;

  always_comb begin
    held_sel = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (write_chan == CHAN_BITS'(c)) begin
        held_sel = held[c];
      end
    end
  end

  assign release_chan  = write_chan;
  assign release_count = ((write_release || write_sop) ? held_sel : '0)
                       + {{(OCC_BITS-1){1'b0}}, write_release};
  assign release_valid = wr_en && release_count != '0;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (clear) begin
        held[c] <= '0;
      end else if (wr_en && write_chan == CHAN_BITS'(c)) begin
        if (write_release) begin
          held[c] <= '0;
        end else if (write_sop) begin
          held[c] <= OCC_BITS'(1);
        end else begin
          held[c] <= held[c] + OCC_BITS'(1);
        end
      end
    end
  end

  assign ingress_idle = !(|tm_tx_ready) && !in_valid && !wr_en;

endmodule
