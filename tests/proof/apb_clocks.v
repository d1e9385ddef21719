module apb_clocks #(
  parameter RESET_EDGES = 11
) (
  input      access_open,
  output     pclk,
  output     clk,
  output reg rst_n,
  output reg presetn
);
  reg [1:0] clk_in_period;     // clk edges since the last pclk edge
  reg [3:0] pclk_edges;        // edges since the access started, those of its first step excluded
  reg [5:0] clk_edges;
  reg [3:0] rst_low_edges;
  reg [3:0] presetn_low_edges;
  reg [5:0] least;

  wire [1:0] pick = $anyseq;
  wire       rst_change = $anyseq;
  wire       presetn_change = $anyseq;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_in_period = 2'd2;
    pclk_edges = 4'd0;
    clk_edges = 6'd0;
    rst_low_edges = 4'd0;
    presetn_low_edges = 4'd0;
  end

  // RATIO
  // Fewest clk edges before the next pclk edge of an access, floor(j x 20 / 7.2337) for its j-th edge
  always @(*) begin
    case (pclk_edges + 4'd1)
      4'd1: least = 6'd2;
      4'd2: least = 6'd5;
      4'd3: least = 6'd8;
      4'd4: least = 6'd11;
      4'd5: least = 6'd13;
      4'd6: least = 6'd16;
      4'd7: least = 6'd19;
      4'd8: least = 6'd22;
      4'd9: least = 6'd24;
      4'd10: least = 6'd27;
      4'd11: least = 6'd30;
      4'd12: least = 6'd33;
      4'd13: least = 6'd35;
      4'd14: least = 6'd38;
      4'd15: least = 6'd41;
      default: least = 6'd0;
    endcase
  end

  // EDGES
  // Every solver step is an edge of pclk, of clk or of both, and every flip-flop of a clock samples at the steps
  // of its edges. Each pclk period holds 2 or 3 clk edges, and a clk edge at the same time as a pclk edge belongs
  // to the new period.
  wire pclk_ok = clk_in_period >= 2'd2 && (!access_open || clk_edges >= least);
  wire clk_ok = clk_in_period != 2'd3;

  assign pclk = pclk_ok && (pick == 2'd1 || pick == 2'd2 || !clk_ok);
  assign clk = !pclk || pick == 2'd2;

  // The rules always leave a next edge
  always @(*) assert (pclk_ok || clk_ok);

  always @($global_clock) begin
    if (pclk)
      clk_in_period <= {1'b0, clk};
    else
      clk_in_period <= clk_in_period + 2'd1;
  end

  always @($global_clock) begin
    if (!access_open) begin
      pclk_edges <= 4'd0;
      clk_edges <= 6'd0;
    end else begin
      if (pclk && pclk_edges != 4'd15)
        pclk_edges <= pclk_edges + 4'd1;
      if (clk && clk_edges != 6'd63)
        clk_edges <= clk_edges + 6'd1;
    end
  end

  // RESET PINS
  // Both start low. A pin rises only after RESET_EDGES pclk edges have sampled it low.
  always @($global_clock) begin
    if (pclk && !rst_n && rst_low_edges != 4'd15)
      rst_low_edges <= rst_low_edges + 4'd1;
    if (pclk && !presetn && presetn_low_edges != 4'd15)
      presetn_low_edges <= presetn_low_edges + 4'd1;
    if (rst_change) begin
      if (rst_n) begin
        rst_n <= 1'b0;
        rst_low_edges <= 4'd0;
      end else if (rst_low_edges >= RESET_EDGES) begin
        rst_n <= 1'b1;
      end
    end
    if (presetn_change) begin
      if (presetn) begin
        presetn <= 1'b0;
        presetn_low_edges <= 4'd0;
      end else if (presetn_low_edges >= RESET_EDGES) begin
        presetn <= 1'b1;
      end
    end
  end
endmodule
