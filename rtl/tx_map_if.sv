// Transmit word register at the mapper pins.
module tx_map_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_valid,
  input  logic [71:0] line_data,
  output logic        map_tx_valid,
  output logic [71:0] map_tx_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_tx_valid <= 1'b0;
    end else begin
      map_tx_valid <= line_valid;
    end
    map_tx_data <= line_data;
  end

endmodule
