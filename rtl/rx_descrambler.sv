// Receive x^43+1 descrambler with one 43-bit state per channel.
module rx_descrambler
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [CHAN_BITS-1:0] in_chan,
  input  logic [71:0]          in_data,

  output logic                 out_valid,
  output logic [CHAN_BITS-1:0] out_chan,
  output logic [71:0]          out_data
);

  // CHANNEL SELECT
  logic [NUM_CHANNELS-1:0] select;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      select[c] = in_valid && int'(in_chan) == c;
    end
  end

  // STATE PER CHANNEL
  // The state is the channel's last 43 line bits, which are always the low bits of its last word.
  logic [42:0] state [NUM_CHANNELS];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    logic        gated_clk;
    logic [42:0] state_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (select[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        state_q <= '0;
      end else begin
        state_q <= in_data[42:0];
      end
    end

    assign state[c] = state_q;
  end

  logic [42:0] state_read;

  always_comb begin
    state_read = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      state_read |= state[c] & {43{select[c]}};
    end
  end

  // DESCRAMBLE
  // Line bit order is data[71] first, so each bit is XORed with the bit 43 places later in the word or with the state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_chan <= in_chan;
    out_data <= in_data ^ {state_read, in_data[71:43]};
  end

endmodule
