// Toggle handshake that carries one APB access at a time from pclk to the core register bus.
module apb_cdc (
  input  logic        pclk,
  input  logic        clk,
  input  logic        raw_rst_n,        // core reset pin
  input  logic        raw_presetn,      // APB reset pin
  input  logic        apb_rst_n,        // APB reset in pclk
  input  logic        core_rst_n,       // core reset in clk

  // APB side
  output logic        apb_core_rst_n,   // core reset in pclk
  input  logic        start,
  input  logic        start_write,
  input  logic [15:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        busy,
  output logic [31:0] done_rdata,
  output logic        done_err,

  // Core side
  output logic        bus_rst_n,        // crossing reset in clk
  output logic        bus_req_valid,
  output logic        bus_req_write,
  output logic [15:0] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  input  logic        bus_rsp_valid,
  input  logic        bus_rsp_err,
  input  logic [31:0] bus_rsp_rdata
);

  logic        core_presetn;        // APB reset in clk
  logic        apb_side_rst_n;
  logic        request_toggle;
  logic        request_sync;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_busy;
  logic        response_err;
  logic [31:0] response_rdata;

  // RESETS INTO THE OTHER DOMAIN
  // Either reset clears both toggles and every synchronizer flop, so the two
  // sides always leave reset with request equal to acknowledge.
  reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (apb_core_rst_n)
  );

  reset_sync u_apb_reset_clk (
    .clk       (clk),
    .raw_rst_n (raw_presetn),
    .rst_n     (core_presetn)
  );

  // An APB reset alone can meet an access on the register bus. It takes
  // effect only if it has already reached its register slice.
  assign apb_side_rst_n = apb_rst_n & apb_core_rst_n;
  assign bus_rst_n = core_rst_n & core_presetn;

  // APB SIDE
  // Address and data stay in the hold registers until the acknowledge returns.
  always_ff @(posedge pclk) begin
    if (!apb_side_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= start_write;
      hold_addr <= start_addr;
      hold_wdata <= start_wdata;
    end
  end

  cdc_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_side_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign busy = request_toggle ^ acknowledge_sync;
  assign done_rdata = response_rdata;
  assign done_err = response_err;

  // CORE SIDE
  cdc_sync u_request_sync (
    .clk   (clk),
    .rst_n (bus_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      core_busy <= 1'b0;
      acknowledge_toggle <= 1'b0;
      bus_req_valid <= 1'b0;
    end else begin
      bus_req_valid <= 1'b0;
      if (!core_busy && (request_sync != acknowledge_toggle)) begin
        core_busy <= 1'b1;
        bus_req_valid <= 1'b1;
      end else if (core_busy && bus_rsp_valid) begin
        core_busy <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_busy && (request_sync != acknowledge_toggle)) begin
      bus_req_write <= hold_write;
      bus_req_addr <= hold_addr;
      bus_req_wdata <= hold_wdata;
    end
  end

  // Response held until the next access, since pclk samples it after the acknowledge
  always_ff @(posedge clk) begin
    if (core_busy && bus_rsp_valid) begin
      response_err <= bus_rsp_err;
      response_rdata <= bus_rsp_rdata;
    end
  end

endmodule
