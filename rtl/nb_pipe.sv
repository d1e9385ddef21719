// Two register stages that carry the neighbor bus along the spine.
module nb_pipe (
  input  logic         clk,
  input  logic         rst_n,           // core reset, opens the data gates only
  input  logic         scan_en,
  input  logic         nb_in_valid,
  input  logic [287:0] nb_in_data,
  output logic         nb_out_valid,
  output logic [287:0] nb_out_data
);

  logic         stage1_valid;
  logic [287:0] stage1_data;
  logic         stage2_valid;
  logic [287:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // No reset here: two cycles of any reset flush both stages, and the
  // neighbor has no handshake to hold off.

  // STAGE ONE, WEST END
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (nb_in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    stage1_valid <= nb_in_valid;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data <= nb_in_data;
  end

  // STAGE TWO, AT ABOUT 60% OF THE DIE WIDTH
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign nb_out_valid = stage2_valid;
  assign nb_out_data = stage2_data;

endmodule
