// Receive compaction: kept bytes restored and packed toward lane 0 in two stages.
module rx_compactor
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [CHAN_BITS-1:0] in_chan,
  input  logic [71:0]          in_data,
  input  logic [LANES-1:0]     in_keep,
  input  logic [LANES-1:0]     in_carried,
  input  logic [LANES-1:0]     in_escaped,
  input  logic                 in_end,
  input  logic                 in_end_bad,
  input  logic [3:0]           in_length,
  input  logic                 in_start,
  input  logic                 in_open,

  // word in the second stage, one cycle ahead of the outputs
  output logic [NUM_CHANNELS-1:0] ahead_select,  // one-hot channel of a valid word
  output logic                 ahead_follows,  // same channel as the valid word at the outputs
  output logic [3:0]           ahead_count,    // kept bytes
  output logic [3:0]           ahead_carried,  // leading kept bytes that continue the open frame
  output logic                 ahead_end,
  output logic                 ahead_end_bad,
  output logic [3:0]           ahead_length,
  output logic                 ahead_start,
  output logic                 ahead_open,

  output logic                 out_valid,
  output logic [NUM_CHANNELS-1:0] out_select,  // one-hot channel of a valid word
  output logic [CHAN_BITS-1:0] out_chan,
  output logic [71:0]          out_data       // kept bytes packed from lane 0
);

  // POSITIONS AND RESTORE
  logic [7:0] restored [LANES];
  logic [3:0] position [LANES];
  logic [3:0] keep_count;
  logic [3:0] carried_count;

  always_comb begin
    keep_count = '0;
    carried_count = '0;
    for (int i = 0; i < LANES; i++) begin
      restored[i] = in_data[71 - 8*i -: 8] ^ {2'b00, in_escaped[i], 5'b00000};
      position[i] = keep_count;
      keep_count += 4'(in_keep[i]);
      carried_count += 4'(in_carried[i]);
    end
  end

  // FIRST STAGE REGISTERS
  logic                 mid_valid;
  logic [NUM_CHANNELS-1:0] mid_select;
  logic                 mid_follows;
  logic [CHAN_BITS-1:0] mid_chan;
  logic [7:0]           mid_byte [LANES];
  logic [3:0]           mid_position [LANES];
  logic [LANES-1:0]     mid_keep;
  logic [3:0]           mid_count;
  logic [3:0]           mid_carried;
  logic                 mid_end;
  logic                 mid_end_bad;
  logic [3:0]           mid_length;
  logic                 mid_start;
  logic                 mid_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_select <= '0;
      mid_follows <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        mid_select[c] <= in_valid && int'(in_chan) == c;
      end
      mid_follows <= in_valid && mid_valid && in_chan == mid_chan;
    end
  end

  always_ff @(posedge clk) begin
    mid_chan <= in_chan;
    mid_byte <= restored;
    mid_position <= position;
    mid_keep <= in_keep;
    mid_count <= keep_count;
    mid_carried <= carried_count;
    mid_end <= in_end;
    mid_end_bad <= in_end_bad;
    mid_length <= in_length;
    mid_start <= in_start;
    mid_open <= in_open;
  end

  // COMPACTION
  logic [71:0] packed_data;

  always_comb begin
    packed_data = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = k; i < LANES; i++) begin
        if (mid_keep[i] && int'(mid_position[i]) == k) begin
          packed_data[71 - 8*k -: 8] |= mid_byte[i];
        end
      end
    end
  end

  // The realignment reads its context and works out its word-only terms one stage early from these.
  assign ahead_select = mid_select;
  assign ahead_follows = mid_follows;
  assign ahead_count = mid_count;
  assign ahead_carried = mid_carried;
  assign ahead_end = mid_end;
  assign ahead_end_bad = mid_end_bad;
  assign ahead_length = mid_length;
  assign ahead_start = mid_start;
  assign ahead_open = mid_open;

  // SECOND STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_select <= '0;
    end else begin
      out_valid <= mid_valid;
      out_select <= mid_select;
    end
  end

  always_ff @(posedge clk) begin
    out_chan <= mid_chan;
    out_data <= packed_data;
  end

endmodule
