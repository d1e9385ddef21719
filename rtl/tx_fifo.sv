// Transmit FIFO bank: three two-port SRAMs, read capture and the BIST quiesce handshake.
module tx_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [71:0] wr_data,
  input  logic [5:0]  wr_tag,         // sop, eop, bytes
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [71:0] rd_data,
  output logic [5:0]  rd_tag,
  output logic [79:0] ram_q,          // capture registers: [31:0] data0, [63:32] data1, [79:64] tag
  input  logic        bist_req,
  input  logic        ingress_idle,
  input  logic        sched_idle,
  output logic        bist_hold,
  output logic        bist_clear,
  output logic        bist_quiet,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr
);

  // BIST QUIESCE
  // Ready falls and reads drain while bist_req is high. When it falls, one clear cycle resets
  // pointers and channel state before ready can rise again.
  logic bist_hold_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold      <= 1'b0;
      bist_hold_last <= 1'b0;
      bist_quiet     <= 1'b0;
    end else begin
      bist_hold      <= bist_req;
      bist_hold_last <= bist_hold;
      bist_quiet     <= bist_hold && ingress_idle && sched_idle;
    end
  end

  assign bist_clear = bist_hold_last && !bist_hold;

  // MEMORIES
  logic        write_enable;
  logic        read_enable;
  logic [31:0] dout_data0;
  logic [31:0] dout_data1;
  logic [15:0] dout_tag;

  assign write_enable = wr_en && !bist_en;
  assign read_enable  = rd_en && !bist_en;

  sram_2p_256x32 u_ram_data0 (
    .clk          (clk),
    .wr_en        (write_enable),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[31:0]),
    .rd_en        (read_enable),
    .rd_addr      (rd_addr),
    .rd_data      (dout_data0),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_ram_data1 (
    .clk          (clk),
    .wr_en        (write_enable),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data[63:32]),
    .rd_en        (read_enable),
    .rd_addr      (rd_addr),
    .rd_data      (dout_data1),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x16 u_ram_tag (
    .clk          (clk),
    .wr_en        (write_enable),
    .wr_addr      (wr_addr),
    .wr_data      ({2'b00, wr_tag, wr_data[71:64]}),
    .rd_en        (read_enable),
    .rd_addr      (rd_addr),
    .rd_data      (dout_tag),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data[15:0]),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  // CAPTURE REGISTERS
  // Clock to DOUT leaves about 1 ns, so DOUT goes straight into flops with no reset or enable.
  always_ff @(posedge clk) begin
    ram_q <= {dout_tag, dout_data1, dout_data0};
  end

  assign rd_data = {ram_q[71:64], ram_q[63:32], ram_q[31:0]};
  assign rd_tag  = ram_q[77:72];

endmodule
