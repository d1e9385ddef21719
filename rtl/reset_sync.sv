// Two-flop synchronizer that brings a raw active-low reset into one clock domain.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,     // asynchronous, sampled only
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // No reset on these flops: they are the reset
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
