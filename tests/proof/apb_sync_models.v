module cdc_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);
  reg  [WIDTH-1:0] stage1;
  reg  [WIDTH-1:0] stage2;
  reg              held;     // stage1 kept its old value at the last edge
  wire             late = $anyseq;

  // A held flop resolves at the next edge, so the delay is one edge at most
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
      held <= 1'b0;
    end else begin
      if (late && !held && d != stage1) begin
        held <= 1'b1;
      end else begin
        stage1 <= d;
        held <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;
endmodule

module reset_sync (
  input  clk,
  input  raw_rst_n,
  output rst_n
);
  reg  stage1;
  reg  stage2;
  reg  held;
  wire late = $anyseq;

  always @(posedge clk) begin
    if (late && !held && raw_rst_n != stage1) begin
      held <= 1'b1;
    end else begin
      stage1 <= raw_rst_n;
      held <= 1'b0;
    end
    stage2 <= stage1;
  end

  assign rst_n = stage2;
endmodule
