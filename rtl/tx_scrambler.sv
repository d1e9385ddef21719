// Transmit x^43+1 self-synchronous scrambler with per-channel state.
module tx_scrambler
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 s7_valid,
  input  logic                 s7_assigned,
  input  logic [CHAN_BITS-1:0] s7_chan,
  input  logic [71:0]          s7_line,
  output logic                 line_valid,
  output logic [71:0]          line_data
);

  localparam int TAP = 43;

  // Bit k of a word goes out k-th, so it is data bit 71-k. state[j] holds the scrambled bit
  // sent 43-j bits before the word, state[42] the newest.
  logic [TAP-1:0] state [NUM_CHANNELS];
  logic [TAP-1:0] state_in;
  logic [71:0]    scrambled;            // index k = line order
  logic [TAP-1:0] state_next;

  always_comb begin
    state_in = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (s7_chan == CHAN_BITS'(c)) begin
        state_in = state[c];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 72; k++) begin
      if (k < TAP) begin
        scrambled[k] = s7_line[71-k] ^ state_in[k];
      end else begin
        scrambled[k] = s7_line[71-k] ^ scrambled[k-TAP];
      end
    end
    for (int j = 0; j < TAP; j++) begin
      state_next[j] = scrambled[72-TAP+j];
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_state
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((s7_assigned && s7_chan == CHAN_BITS'(c)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [TAP-1:0] value;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= state_next;
      end
    end

    assign state[c] = value;
  end

  // Unassigned slots go out as flags, unscrambled.
  logic [71:0] scrambled_word;

  always_comb begin
    for (int k = 0; k < 72; k++) begin
      scrambled_word[71-k] = scrambled[k];
    end
  end

  assign line_data = s7_assigned ? scrambled_word : {LANES{8'h7E}};

  assign line_valid = s7_valid;

endmodule
