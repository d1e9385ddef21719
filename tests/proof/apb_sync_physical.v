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
  reg              held;      // stage1 kept its old value at the last edge
  reg  [WIDTH-1:0] d_before;  // d at the previous solver step
  wire             late = $anyseq;
  wire             fresh = d != d_before;

  // A source edge at the step just before this edge made the change, so no edge of this clock lies between them.
  // Any older change has had a whole source period to settle, which meets setup.
  always @($global_clock)
    d_before <= d;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
      held <= 1'b0;
    end else begin
      if (late && !held && fresh && d != stage1) begin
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
