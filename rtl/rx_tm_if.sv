// Receive traffic-manager interface: FCS verdict, pin registers and per-cycle counts.
module rx_tm_if
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [CHAN_BITS-1:0] in_chan,
  input  logic [71:0]          in_data,
  input  logic [3:0]           in_count,
  input  logic                 in_sop,
  input  logic [3:0]           in_sop_lane,
  input  logic                 in_eop,
  input  logic [3:0]           in_eop_lane,
  input  logic                 in_eop_bad,
  input  logic [31:0]          in_check,

  output logic                 tm_rx_valid,
  output logic [2:0]           tm_rx_chan,
  output logic [71:0]          tm_rx_data,
  output logic [3:0]           tm_rx_bytes,
  output logic                 tm_rx_sop,
  output logic [3:0]           tm_rx_sop_lane,
  output logic                 tm_rx_eop,
  output logic [3:0]           tm_rx_eop_lane,
  output logic                 tm_rx_err,

  output logic                 cnt_rx_frames,
  output logic [3:0]           cnt_rx_bytes,
  output logic                 cnt_rx_crc_errors
);

  function automatic logic [31:0] crc_zeros(input logic [31:0] crc, input int bytes);
    logic [31:0] next;
    next = crc;
    for (int j = 0; j < bytes; j++) begin
      for (int b = 0; b < 8; b++) begin
        next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
      end
    end
    return next;
  endfunction

  // GOOD RESIDUE PER END LANE
  // The check value was advanced to lane 8, so the good residue 0xDEBB20E3 is advanced by the same zero bytes.
  logic [31:0] good_check [LANES];

  for (genvar e = 0; e < LANES; e++) begin : g_good
    localparam logic [31:0] GOOD = crc_zeros(32'hDEBB20E3, LANES - 1 - e);
    assign good_check[e] = GOOD;
  end

  logic fcs_bad;
  logic frame_end;

  assign fcs_bad = in_check != good_check[in_eop_lane];
  assign frame_end = in_valid && in_eop;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_rx_valid <= 1'b0;
      tm_rx_sop <= 1'b0;
      tm_rx_eop <= 1'b0;
      tm_rx_err <= 1'b0;
      tm_rx_sop_lane <= '0;
      tm_rx_eop_lane <= '0;
      cnt_rx_frames <= 1'b0;
      cnt_rx_bytes <= '0;
      cnt_rx_crc_errors <= 1'b0;
    end else begin
      tm_rx_valid <= in_valid;
      tm_rx_sop <= in_valid && in_sop;
      tm_rx_eop <= frame_end;
      tm_rx_err <= frame_end && (in_eop_bad || fcs_bad);
      tm_rx_sop_lane <= in_sop_lane;
      tm_rx_eop_lane <= in_eop_lane;
      cnt_rx_frames <= frame_end && !in_eop_bad && !fcs_bad;
      cnt_rx_bytes <= in_valid ? in_count : 4'd0;
      cnt_rx_crc_errors <= frame_end && !in_eop_bad && fcs_bad;
    end
  end

  always_ff @(posedge clk) begin
    tm_rx_chan <= in_chan;
    tm_rx_data <= in_data;
    tm_rx_bytes <= in_count;
  end

endmodule
