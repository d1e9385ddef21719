// Reset synchronizer model for the tasks named *_pins of the APB wait-state proof. It replaces the looser model of
// apb_sync_models.v, in which the first flop may resolve late for any change of its pin since its last edge.
//
// Here the first flop may keep its old value for one edge only when the pin changed at most two solver steps
// before that edge, so that at most one edge of the other clock lies between the change and the late edge. Every
// solver step is a clock edge, and no two edges of the flop's own clock lie between its edges, so an older change
// has had two or more core clock edges, more than one core period (7.2 ns), before the edge. We assume that the
// setup time and the metastability window of the flop are well under one core period, so such a change is taken
// on time; this is the assumption that the physical model of the request and acknowledge synchronizers makes too.
// For a synchronizer into clk every change since its last edge is that recent, so the rule there equals the looser
// one. It is assumed, not proved.
module reset_sync (
  input  clk,
  input  raw_rst_n,
  output rst_n
);
  reg  stage1;
  reg  stage2;
  reg  held;
  reg  pin_before1;    // the pin at the previous solver step
  reg  pin_before2;    // the pin two solver steps back
  wire late = $anyseq;
  wire recent = raw_rst_n != pin_before1 || raw_rst_n != pin_before2;

  always @($global_clock) begin
    pin_before1 <= raw_rst_n;
    pin_before2 <= pin_before1;
  end

  always @(posedge clk) begin
    if (late && !held && recent && raw_rst_n != stage1) begin
      held <= 1'b1;
    end else begin
      stage1 <= raw_rst_n;
      held <= 1'b0;
    end
    stage2 <= stage1;
  end

  assign rst_n = stage2;
endmodule
