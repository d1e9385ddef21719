`timescale 1ns/1ps

module sram_activity #(
  parameter int ACCESSES = 5            // March C- writes and reads per address
) (
  input  logic       counting,
  input  logic       write_clk,
  input  logic       write_bist_en,
  input  logic       write_select,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  logic       read_clk,
  input  logic       read_bist_en,
  input  logic       read_select,
  input  logic       read_enable,
  input  logic [7:0] read_address,
  output int         writes,
  output int         reads,
  output bit         complete           // every address written and read exactly ACCESSES times
);

  int address_writes [256];
  int address_reads [256];

  initial begin
    writes = 0;
    reads = 0;
    complete = 1'b0;
    for (int address = 0; address < 256; address++) begin
      address_writes[address] = 0;
      address_reads[address] = 0;
    end
  end

  // The macro model takes its BIST inputs at these edges, so count them as it does.
  always @(posedge write_clk) begin
    if (counting && write_bist_en === 1'b1 && write_select === 1'b1 && write_enable === 1'b1) begin
      writes = writes + 1;
      if (!$isunknown(write_address)) address_writes[write_address] = address_writes[write_address] + 1;
    end
  end

  always @(posedge read_clk) begin
    if (counting && read_bist_en === 1'b1 && read_select === 1'b1 && read_enable === 1'b1) begin
      reads = reads + 1;
      if (!$isunknown(read_address)) address_reads[read_address] = address_reads[read_address] + 1;
    end
  end

  // Judged once, when counting stops
  always @(negedge counting) begin
    complete = 1'b1;
    for (int address = 0; address < 256; address++) begin
      if (address_writes[address] != ACCESSES || address_reads[address] != ACCESSES) complete = 1'b0;
    end
  end

endmodule
