// Partition side of the memory test: drives the three FIFO memories and checks their reads.
module sram_bist (
  input  logic        clk,
  input  logic        rst_n,            // partition reset

  // Command from the top, registered here
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [2:0]  bist_fail,        // {tag, data1, data0}

  // Memory test ports, shared by the three wrappers
  output logic        ram_bist_en,
  output logic        ram_bist_wr_en,
  output logic [7:0]  ram_bist_wr_addr,
  output logic [31:0] ram_bist_wr_data,
  output logic        ram_bist_rd_en,
  output logic [7:0]  ram_bist_rd_addr,
  input  logic [79:0] ram_q             // capture registers of tx_fifo
);

  logic       en_q;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       en_previous;
  logic       en_rise;
  logic       read_issued;
  logic       read_captured;
  logic       expect_issued;
  logic       expect_captured;
  logic [2:0] mismatch;

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      en_q <= bist_en;
      men_q <= bist_men;
      wen_q <= bist_wen;
      ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
  end

  assign ram_bist_en = en_q;
  assign ram_bist_wr_en = men_q & wen_q;
  assign ram_bist_wr_addr = addr_q;
  assign ram_bist_wr_data = {32{data_q}};
  assign ram_bist_rd_en = men_q & ren_q;
  assign ram_bist_rd_addr = addr_q;

  // READ ALIGNMENT
  // A read taken by the memory at edge N is in ram_q after edge N+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_issued <= ram_bist_rd_en;
      read_captured <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    expect_issued <= data_q;
    expect_captured <= expect_issued;
  end

  // COMPARE
  assign mismatch[0] = |(ram_q[31:0] ^ {32{expect_captured}});
  assign mismatch[1] = |(ram_q[63:32] ^ {32{expect_captured}});
  assign mismatch[2] = |(ram_q[79:64] ^ {16{expect_captured}});

  // Cleared when bist_en rises, two cycles before the first read can land
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_previous <= 1'b0;
    end else begin
      en_previous <= en_q;
    end
  end

  assign en_rise = en_q & ~en_previous;

  always_ff @(posedge clk) begin
    if (!rst_n || en_rise) begin
      bist_fail <= '0;
    end else if (read_captured) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
