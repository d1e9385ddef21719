// Two-port 256x16 SRAM macro model with an optional stuck read bit on port B.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [15:0]      A_DIN,
  input  logic             A_DLY,
  output logic [15:0]      A_DOUT,
  input  logic [15:0]      A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [15:0]      A_BIST_DIN,
  input  logic [15:0]      A_BIST_BM,
  input  logic             B_CLK,
  input  logic             B_MEN,
  input  logic             B_WEN,
  input  logic             B_REN,
  input  logic [7:0]       B_ADDR,
  input  logic [15:0]      B_DIN,
  input  logic             B_DLY,
  output logic [15:0]      B_DOUT,
  input  logic [15:0]      B_BM,
  input  logic             B_BIST_CLK,
  input  logic             B_BIST_EN,
  input  logic             B_BIST_MEN,
  input  logic             B_BIST_WEN,
  input  logic             B_BIST_REN,
  input  logic [7:0]       B_BIST_ADDR,
  input  logic [15:0]      B_BIST_DIN,
  input  logic [15:0]      B_BIST_BM
);

  logic [15:0] memory [256];
  logic [15:0] read_a;
  logic [15:0] read_b;
  logic [15:0] stuck_mask;
  logic [15:0] stuck_value;

  // FAULT SELECTION
  // +sram_fault_port=P +sram_fault_ram=NAME +sram_fault_bit=B +sram_fault_value=V sticks
  // B_DOUT[B] at V in the instance whose path holds u_portP and NAME.
  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int    fault_port;
    int    fault_bit;
    int    fault_value;
    string fault_ram;
    string path;
    stuck_mask = '0;
    stuck_value = '0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault_port=%d", fault_port)
        && $value$plusargs("sram_fault_ram=%s", fault_ram)
        && $value$plusargs("sram_fault_bit=%d", fault_bit)
        && $value$plusargs("sram_fault_value=%d", fault_value)) begin
      if (path_has(path, $sformatf("u_port%0d.", fault_port)) && path_has(path, fault_ram)
          && fault_bit >= 0 && fault_bit < 16) begin
        stuck_mask[fault_bit] = 1'b1;
        stuck_value[fault_bit] = fault_value[0];
        $display("SRAM fault: %s B_DOUT[%0d] stuck at %0d", path, fault_bit, fault_value);
      end
    end
  end

  // PORT A
  // The kit's ideal model switches the clock with BIST_EN.  Both clocks are the same
  // net in this design, so each input set is taken on its own clock instead of a muxed one.
  always @(posedge A_CLK) begin
    if (!A_BIST_EN) begin
      access_a(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN) begin
      access_a(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
    end
  end

  // PORT B
  always @(posedge B_CLK) begin
    if (!B_BIST_EN) begin
      access_b(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
    end
  end

  always @(posedge B_BIST_CLK) begin
    if (B_BIST_EN) begin
      access_b(B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
    end
  end

  task automatic access_a(input logic men, input logic wen, input logic ren, input logic [7:0] addr,
                          input logic [15:0] din, input logic [15:0] bm);
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (ren) begin
        read_a <= (memory[addr] & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      read_a <= memory[addr];
    end
  endtask

  task automatic access_b(input logic men, input logic wen, input logic ren, input logic [7:0] addr,
                          input logic [15:0] din, input logic [15:0] bm);
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (ren) begin
        read_b <= (memory[addr] & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      read_b <= memory[addr];
    end
  endtask

  assign A_DOUT = read_a;
  assign B_DOUT = (read_b & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule
