// Receive CRC-32: residue of the frame that starts and check value of the frame that ends in each word.
module rx_crc
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [CHAN_BITS-1:0] in_chan,
  input  logic [71:0]          in_data,
  input  logic [3:0]           in_count,
  input  logic                 in_sop,
  input  logic [3:0]           in_sop_lane,
  input  logic                 in_eop,
  input  logic [3:0]           in_eop_lane,
  input  logic                 in_eop_bad,

  output logic                 out_valid,
  output logic [CHAN_BITS-1:0] out_chan,
  output logic [71:0]          out_data,
  output logic [3:0]           out_count,
  output logic                 out_sop,
  output logic [3:0]           out_sop_lane,
  output logic                 out_eop,
  output logic [3:0]           out_eop_lane,
  output logic                 out_eop_bad,
  output logic [31:0]          out_check      // CRC register of the ending frame, advanced to lane 8
);

  // CRC FUNCTIONS
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h000000, value};
    for (int b = 0; b < 8; b++) begin
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [71:0] data);
    logic [31:0] next;
    next = crc;
    for (int j = 0; j < LANES; j++) begin
      next = crc_byte(next, data[71 - 8*j -: 8]);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] crc, input int bytes);
    logic [31:0] next;
    next = crc;
    for (int j = 0; j < bytes; j++) begin
      next = crc_byte(next, 8'h00);
    end
    return next;
  endfunction

  // LINEAR MAPS
  // The advance and the data term are written as XOR reductions over constant masks so that each output bit is a
  // balanced tree rather than a chain of nine byte steps.
  function automatic logic [31:0][31:0] advance_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc_zeros(32'(1) << j, LANES);
      for (int k = 0; k < 32; k++) begin
        masks[k][j] = column[k];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][71:0] data_masks();
    logic [31:0][71:0] masks;
    logic [31:0]       column;
    for (int i = 0; i < 72; i++) begin
      column = crc_word(32'h00000000, 72'(1) << i);
      for (int k = 0; k < 32; k++) begin
        masks[k][i] = column[k];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] ADVANCE_MASK = advance_masks();
  localparam logic [31:0][71:0] DATA_MASK = data_masks();

  // START CONSTANTS
  // The tree always runs nine lanes, so a frame starting at lane s starts from the initial value advanced by 9-s
  // zero bytes, which equals running the initial value over lanes s to 8 after pulling it back by s zero bytes.
  logic [31:0] start_base [LANES];

  for (genvar s = 0; s < LANES; s++) begin : g_start
    localparam logic [31:0] BASE = crc_zeros(32'hFFFFFFFF, LANES - s);
    assign start_base[s] = BASE;
  end

  // CHANNEL SELECT
  logic [NUM_CHANNELS-1:0] select;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      select[c] = in_valid && int'(in_chan) == c;
    end
  end

  // RESIDUE PER CHANNEL
  logic [31:0] residue [NUM_CHANNELS];
  logic [31:0] residue_read;

  always_comb begin
    residue_read = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      residue_read |= residue[c] & {32{select[c]}};
    end
  end

  // LANE MASKS
  logic [LANES-1:0] start_mask;
  logic [LANES-1:0] end_mask;
  logic             single;
  logic [71:0]      start_data;
  logic [71:0]      end_data;

  // Only a frame of exactly nine bytes starts and ends in one word, always at lanes 0 and 8.
  always_comb begin
    single = in_sop && in_eop && in_sop_lane <= in_eop_lane;
    for (int j = 0; j < LANES; j++) begin
      start_mask[j] = !in_sop || j >= int'(in_sop_lane);
      end_mask[j] = j <= int'(in_eop_lane) && (!single || j >= int'(in_sop_lane));
      start_data[71 - 8*j -: 8] = in_data[71 - 8*j -: 8] & {8{start_mask[j]}};
      end_data[71 - 8*j -: 8] = in_data[71 - 8*j -: 8] & {8{end_mask[j]}};
    end
  end

  // RESIDUE UPDATE
  // The loop holds one advance of the old residue and a constant mux. The data terms are linear and come from the
  // registered word alone.
  logic [31:0] residue_advanced;
  logic [31:0] residue_next;
  logic [31:0] check;

  logic [31:0] start_term;
  logic [31:0] end_term;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      residue_advanced[k] = ^(residue_read & ADVANCE_MASK[k]);
      start_term[k] = ^(start_data & DATA_MASK[k]);
      end_term[k] = ^(end_data & DATA_MASK[k]);
    end
    if (in_sop) begin
      residue_next = start_base[in_sop_lane] ^ start_term;
    end else begin
      residue_next = residue_advanced ^ start_term;
    end
    if (single) begin
      check = start_base[in_sop_lane] ^ end_term;
    end else begin
      check = residue_advanced ^ end_term;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    logic        gated_clk;
    logic [31:0] residue_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (select[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      residue_q <= residue_next;
    end

    assign residue[c] = residue_q;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_chan <= in_chan;
    out_data <= in_data;
    out_count <= in_count;
    out_sop <= in_sop;
    out_sop_lane <= in_sop_lane;
    out_eop <= in_eop;
    out_eop_lane <= in_eop_lane;
    out_eop_bad <= in_eop_bad;
    out_check <= check;
  end

endmodule
