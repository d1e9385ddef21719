// APB3 slave that decodes the register map and hands each access to the clock crossing.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,            // APB reset in pclk
  input  logic        core_rst_n,       // core reset in pclk
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // not needed, every access starts on psel
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        start,            // access handed to the crossing
  output logic        start_write,
  output logic [15:0] start_addr,
  output logic [31:0] start_wdata,
  input  logic        busy,             // crossing has an access pending
  input  logic [31:0] done_rdata,
  input  logic        done_err
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT     = 2'd1,
    RESPONSE = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        mapped;
  logic        writable;
  logic        response_err;
  logic [31:0] response_rdata;

  // ADDRESS DECODE
  // Unmapped addresses and writes to read-only registers are refused here and
  // never cross to the core.
  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    if (apb_paddr[15:8] == 8'h00) begin
      case (apb_paddr[7:0])
        8'h00: mapped = 1'b1;
        8'h04: begin
          mapped = 1'b1;
          writable = 1'b1;
        end
        8'h08: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end else if (apb_paddr[15:10] == 6'b000100) begin
      case (apb_paddr[7:0])
        8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14: begin
          mapped = 1'b1;
          writable = 1'b1;
        end
        8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C: mapped = 1'b1;
        default: mapped = 1'b0;
      endcase
    end
  end

  // ACCESS CONTROL
  // An access also starts from the access phase, because the slave leaves
  // reset two cycles after the master and can miss the setup phase.
  always_comb begin
    state_next = IDLE;
    start = 1'b0;
    response_err = 1'b0;
    response_rdata = '0;
    case (state)
      IDLE: begin
        if (apb_psel) begin
          if (core_rst_n && mapped && (writable || !apb_pwrite)) begin
            start = 1'b1;
            state_next = WAIT;
          end else begin
            response_err = 1'b1;
            state_next = RESPONSE;
          end
        end
      end
      WAIT: begin
        if (!core_rst_n) begin
          response_err = 1'b1;
          state_next = RESPONSE;
        end else if (!busy) begin
          response_err = done_err;
          response_rdata = done_rdata;
          state_next = RESPONSE;
        end else begin
          state_next = WAIT;
        end
      end
      RESPONSE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      state <= state_next;
      apb_pready <= (state_next == RESPONSE);
      apb_pslverr <= response_err;
      apb_prdata <= response_rdata;
    end
  end

  assign start_write = apb_pwrite;
  assign start_addr = apb_paddr;
  assign start_wdata = apb_pwdata;

endmodule
