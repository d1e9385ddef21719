// Transmit CRC-32 stage with the per-channel residue context.
module tx_crc
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 s2_valid,
  input  logic                 s2_assigned,
  input  logic [CHAN_BITS-1:0] s2_chan,
  input  logic                 s2_word,
  input  logic                 s2_count,
  input  logic [71:0]          rd_data,
  input  logic [5:0]           rd_tag,      // sop, eop, bytes
  output logic                 known_valid,
  output logic [CHAN_BITS-1:0] known_chan,
  output logic [4:0]           known_base,    // known length - 6, data escapes aside
  output logic [3:0]           known_escapes,
  output logic                 s4_valid,
  output logic                 s4_assigned,
  output logic [CHAN_BITS-1:0] s4_chan,
  output logic                 s4_word,
  output logic                 s4_count,
  output logic [71:0]          s4_data,
  output logic                 s4_sop,
  output logic                 s4_eop,
  output logic [3:0]           s4_bytes,
  output logic [31:0]          s4_fcs,
  output logic [8:0]           s4_escape,
  output logic [4:0]           s4_length      // data bytes, their escapes, and 5 on an eop word
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] crc;
    crc = state ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      crc = crc[0] ? ((crc >> 1) ^ CRC_POLY) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] state, input int count);
    logic [31:0] crc;
    crc = state;
    for (int n = 0; n < count; n++) begin
      crc = crc_byte(crc, 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_lanes(input logic [71:0] lanes);
    logic [31:0] crc;
    crc = '0;
    for (int l = 0; l < LANES; l++) begin
      crc = crc_byte(crc, lanes[71-8*l -: 8]);
    end
    return crc;
  endfunction

  // The CRC maps are linear, so they are built as constant matrices and applied as one XOR
  // reduction per output bit, which synthesizes to balanced trees.
  function automatic logic [32*32-1:0] zeros_matrix(input int count);
    logic [32*32-1:0] matrix;
    logic [31:0]      column;
    for (int i = 0; i < 32; i++) begin
      column = crc_zeros(32'(1) << i, count);
      for (int j = 0; j < 32; j++) begin
        matrix[32*j+i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*72-1:0] lanes_matrix();
    logic [32*72-1:0] matrix;
    logic [31:0]      column;
    for (int i = 0; i < 72; i++) begin
      column = crc_lanes(72'(1) << i);
      for (int j = 0; j < 32; j++) begin
        matrix[72*j+i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*32-1:0] ZEROS_1 = zeros_matrix(1);
  localparam logic [32*32-1:0] ZEROS_2 = zeros_matrix(2);
  localparam logic [32*32-1:0] ZEROS_3 = zeros_matrix(3);
  localparam logic [32*32-1:0] ZEROS_6 = zeros_matrix(6);
  localparam logic [32*32-1:0] ZEROS_9 = zeros_matrix(9);
  localparam logic [32*72-1:0] LANES_9 = lanes_matrix();

  function automatic logic [31:0] apply_zeros(input logic [32*32-1:0] matrix, input logic [31:0] state);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(matrix[32*j +: 32] & state);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_lanes(input logic [32*72-1:0] matrix, input logic [71:0] lanes);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(matrix[72*j +: 72] & lanes);
    end
    return result;
  endfunction

  // S3 CONTROL
  logic                 s3_valid;
  logic                 s3_assigned;
  logic [CHAN_BITS-1:0] s3_chan;
  logic                 s3_word;
  logic                 s3_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid    <= 1'b0;
      s3_assigned <= 1'b0;
      s3_word     <= 1'b0;
      s3_count    <= 1'b0;
    end else begin
      s3_valid    <= s2_valid;
      s3_assigned <= s2_assigned;
      s3_word     <= s2_word;
      s3_count    <= s2_count;
    end
    s3_chan <= s2_chan;
  end

  logic       sop;
  logic       eop;
  logic [3:0] bytes;

  // tx_ingress writes a byte count of 9 on every word but the last, so the count is taken from
  // the tag as it is and the eop bit stays off the lane masks and the CRC shift.
  assign sop   = rd_tag[5];
  assign eop   = rd_tag[4];
  assign bytes = rd_tag[3:0];

  // RESIDUE CONTEXT
  // The context of the S2 channel is read a stage early. The S3 result of the channel in S3
  // stays in a working register and is taken instead when the next S3 word is the same
  // channel, so the loop is the mux and one CRC tree.
  logic [31:0]          residue [NUM_CHANNELS];
  logic [31:0]          residue_early;
  logic [31:0]          working;
  logic [CHAN_BITS-1:0] working_chan;
  logic [31:0]          residue_in;
  logic [31:0]          residue_next;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (s2_chan == CHAN_BITS'(c)) begin
        residue_early <= residue[c];
      end
    end
  end

  assign residue_in = (working_chan == s3_chan && !sop) ? working : (sop ? CRC_INIT : residue_early);

  always_ff @(posedge clk) begin
    if (s3_word) begin
      working <= residue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_chan <= '0;
    end else if (s3_word) begin
      working_chan <= s3_chan;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_residue
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((s3_word && s3_chan == CHAN_BITS'(c)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] value;

    always_ff @(posedge gated_clk) begin
      value <= residue_next;
    end

    assign residue[c] = value;
  end

  // CRC
  // The eop word is moved to the end of the lanes behind zero bytes, which leaves the data part
  // of the CRC unchanged. The state part then advances over the data byte count only.
  logic [71:0] lanes;
  logic [31:0] data_crc;
  logic [31:0] state_part;
  logic [31:0] state_stage;
  logic [1:0]  bytes_low;
  logic [1:0]  bytes_high;

  assign lanes    = rd_data >> (8 * (4'd9 - bytes));
  assign data_crc = apply_lanes(LANES_9, lanes);

  assign residue_next = apply_zeros(ZEROS_9, residue_in) ^ data_crc;

  always_comb begin
    case (bytes)
      4'd1: {bytes_high, bytes_low} = {2'd0, 2'd1};
      4'd2: {bytes_high, bytes_low} = {2'd0, 2'd2};
      4'd3: {bytes_high, bytes_low} = {2'd1, 2'd0};
      4'd4: {bytes_high, bytes_low} = {2'd1, 2'd1};
      4'd5: {bytes_high, bytes_low} = {2'd1, 2'd2};
      4'd6: {bytes_high, bytes_low} = {2'd2, 2'd0};
      4'd7: {bytes_high, bytes_low} = {2'd2, 2'd1};
      4'd8: {bytes_high, bytes_low} = {2'd2, 2'd2};
      default: {bytes_high, bytes_low} = {2'd3, 2'd0};
    endcase
  end

  always_comb begin
    case (bytes_low)
      2'd1: state_stage = apply_zeros(ZEROS_1, residue_in);
      2'd2: state_stage = apply_zeros(ZEROS_2, residue_in);
      default: state_stage = residue_in;
    endcase
    case (bytes_high)
      2'd1: state_part = apply_zeros(ZEROS_3, state_stage);
      2'd2: state_part = apply_zeros(ZEROS_6, state_stage);
      2'd3: state_part = apply_zeros(ZEROS_9, state_stage);
      default: state_part = state_stage;
    endcase
  end

  // ESCAPES AND KNOWN LENGTH
  // These feed the in-flight byte count of tx_sched in the same cycle, so they are kept shallow.
  // tx_ingress writes zero into the lanes past the byte count, so the escape flags need no lane
  // mask, and their count is a compressor whose 4-bit result tx_sched adds last.
  logic [8:0] escape;
  logic [2:0] sum_low;
  logic [2:0] carry_low;
  logic       sum_one;
  logic       carry_one;
  logic       sum_two;
  logic       carry_two;
  logic [3:0] escapes;
  logic [4:0] length;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      escape[l] = rd_data[71-8*l -: 8] == 8'h7E || rd_data[71-8*l -: 8] == 8'h7D;
    end
  end

  // Escape count
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      sum_low[g]   = escape[3*g] ^ escape[3*g+1] ^ escape[3*g+2];
      carry_low[g] = (escape[3*g] & escape[3*g+1]) | (escape[3*g+2] & (escape[3*g] ^ escape[3*g+1]));
    end
    sum_one   = sum_low[0] ^ sum_low[1] ^ sum_low[2];
    carry_one = (sum_low[0] & sum_low[1]) | (sum_low[2] & (sum_low[0] ^ sum_low[1]));
    sum_two   = carry_low[0] ^ carry_low[1] ^ carry_low[2];
    carry_two = (carry_low[0] & carry_low[1]) | (carry_low[2] & (carry_low[0] ^ carry_low[1]));
    escapes   = {1'b0, carry_two, sum_two, sum_one} + {2'b00, carry_one, 1'b0};
  end

  assign known_base    = eop ? {1'b0, rd_tag[3:0]} - 5'd1 : 5'd3;
  assign known_escapes = escapes;
  assign length        = known_base + {1'b0, escapes} + 5'd6;

  assign known_valid = s3_word;
  assign known_chan  = s3_chan;

  // S4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid    <= 1'b0;
      s4_assigned <= 1'b0;
      s4_word     <= 1'b0;
      s4_count    <= 1'b0;
    end else begin
      s4_valid    <= s3_valid;
      s4_assigned <= s3_assigned;
      s4_word     <= s3_word;
      s4_count    <= s3_count;
    end
    s4_chan   <= s3_chan;
    s4_data   <= rd_data;
    s4_sop    <= sop;
    s4_eop    <= eop;
    s4_bytes  <= bytes;
    s4_fcs    <= ~(state_part ^ data_crc);
    s4_escape <= escape;
    s4_length <= length;
  end

endmodule
