`include "apb_waits_options.svh"

module apb_waits_harness (
  input logic        master_start,
  input logic        master_write,
  input logic [15:0] master_addr,
  input logic [31:0] master_wdata
);
  logic        pclk;
  logic        clk;
  logic        rst_n;
  logic        presetn;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        open = 1'b0;             // an access runs, counted from the edge that starts it
  logic [3:0]  waits = '0;
  logic [3:0]  limit = '0;
  logic        core_reset_seen = 1'b0;  // in pclk, as the slave sees it
  logic        core_reset_met = 1'b0;   // at the pin
  logic        armed_clk = 1'b0;
  logic        armed_pclk = 1'b0;
  logic        hold_write_before;
  logic [15:0] hold_addr_before;
  logic        response_err_before;

  // CLOCKS AND RESET PINS
  apb_clocks u_clocks (.access_open(open), .pclk(pclk), .clk(clk), .rst_n(rst_n), .presetn(presetn));

  // APB MASTER
  // Setup phase, then the access phase until pready. The master's own reset is presetn, sampled at pclk.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
    end else if (!psel || (penable && pready)) begin
      psel <= master_start;
      penable <= 1'b0;
      pwrite <= master_write;
      paddr <= master_addr;
      pwdata <= master_wdata;
    end else begin
      penable <= 1'b1;
    end
  end

  // DESIGN
  // The partitions and the neighbor bus are cut, with their outputs free.
  pos_top u_top (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .map0_tx_req(1'b0), .map0_tx_slot('0), .map0_tx_valid(), .map0_tx_data(), .map0_rx_valid(1'b0),
    .map0_rx_slot('0), .map0_rx_data('0), .tm0_tx_valid(1'b0), .tm0_tx_data('0), .tm0_tx_bytes('0),
    .tm0_tx_sop(1'b0), .tm0_tx_eop(1'b0), .tm0_tx_chan('0), .tm0_tx_ready(), .tm0_rx_valid(), .tm0_rx_chan(),
    .tm0_rx_data(), .tm0_rx_bytes(), .tm0_rx_sop(), .tm0_rx_sop_lane(), .tm0_rx_eop(), .tm0_rx_eop_lane(),
    .tm0_rx_err(),
    .map1_tx_req(1'b0), .map1_tx_slot('0), .map1_tx_valid(), .map1_tx_data(), .map1_rx_valid(1'b0),
    .map1_rx_slot('0), .map1_rx_data('0), .tm1_tx_valid(1'b0), .tm1_tx_data('0), .tm1_tx_bytes('0),
    .tm1_tx_sop(1'b0), .tm1_tx_eop(1'b0), .tm1_tx_chan('0), .tm1_tx_ready(), .tm1_rx_valid(), .tm1_rx_chan(),
    .tm1_rx_data(), .tm1_rx_bytes(), .tm1_rx_sop(), .tm1_rx_sop_lane(), .tm1_rx_eop(), .tm1_rx_eop_lane(),
    .tm1_rx_err(),
    .map2_tx_req(1'b0), .map2_tx_slot('0), .map2_tx_valid(), .map2_tx_data(), .map2_rx_valid(1'b0),
    .map2_rx_slot('0), .map2_rx_data('0), .tm2_tx_valid(1'b0), .tm2_tx_data('0), .tm2_tx_bytes('0),
    .tm2_tx_sop(1'b0), .tm2_tx_eop(1'b0), .tm2_tx_chan('0), .tm2_tx_ready(), .tm2_rx_valid(), .tm2_rx_chan(),
    .tm2_rx_data(), .tm2_rx_bytes(), .tm2_rx_sop(), .tm2_rx_sop_lane(), .tm2_rx_eop(), .tm2_rx_eop_lane(),
    .tm2_rx_err(),
    .map3_tx_req(1'b0), .map3_tx_slot('0), .map3_tx_valid(), .map3_tx_data(), .map3_rx_valid(1'b0),
    .map3_rx_slot('0), .map3_rx_data('0), .tm3_tx_valid(1'b0), .tm3_tx_data('0), .tm3_tx_bytes('0),
    .tm3_tx_sop(1'b0), .tm3_tx_eop(1'b0), .tm3_tx_chan('0), .tm3_tx_ready(), .tm3_rx_valid(), .tm3_rx_chan(),
    .tm3_rx_data(), .tm3_rx_bytes(), .tm3_rx_sop(), .tm3_rx_sop_lane(), .tm3_rx_eop(), .tm3_rx_eop_lane(),
    .tm3_rx_err(),
    .nb_in_valid(1'b0), .nb_in_data('0), .nb_out_valid(), .nb_out_data(),
    .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr), .apb_pwdata(pwdata),
    .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr));

  // WAIT-STATE LIMITS
  // Worst cases of the interface's APB table, or its limit of 9 for every access. Refused accesses have none.
`ifdef EXTRA_WAIT
  localparam logic [3:0] EXTRA = 4'd1;
`else
  localparam logic [3:0] EXTRA = 4'd0;
`endif
`ifdef TIGHT_PORT3
  localparam logic [3:0] PORT3_LIMIT = 4'd8;
`elsif PHASE_PORT3
  localparam logic [3:0] PORT3_LIMIT = 4'd7;
`else
  localparam logic [3:0] PORT3_LIMIT = 4'd9;
`endif

  function automatic logic [3:0] table_limit(input logic [15:0] address, input logic write);
    logic [7:0] offset;
    offset = address[7:0];
    if (address[15:8] == 8'h00) begin
      if (offset == 8'h04 || (!write && (offset == 8'h00 || offset == 8'h08))) return 4'd6;
    end else if (address[15:10] == 6'b000100 && offset[1:0] == 2'b00) begin
      if (offset <= 8'h14 || (!write && offset >= 8'h40 && offset <= 8'h5C)) begin
        case (address[9:8])
          2'd0: return 4'd7;
          2'd1: return 4'd7;
          2'd2: return 4'd8;
          default: return PORT3_LIMIT;
        endcase
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [3:0] wait_limit(input logic [15:0] address, input logic write, input logic core_reset);
    logic [3:0] limit;
    limit = table_limit(address, write);
    if (core_reset || limit == 4'd0) return 4'd0;
`ifdef GLOBAL_LIMIT
    return 4'd9;
`else
    return limit + EXTRA;
`endif
  endfunction

  // ACCESS MONITOR
  // An access starts at the first edge at which the slave, out of reset, samples psel. An access cut by presetn
  // ends when the master or the slave enters reset, and the slave counts the next one afresh once it leaves reset.
  always_ff @(posedge pclk) begin
    if (open) begin
      if (!u_top.apb_rst_n || !psel || pready) begin
        open <= 1'b0;
      end else begin
        waits <= waits + 4'(waits != 4'd15);
        core_reset_seen <= core_reset_seen || !u_top.apb_core_rst_n;
        core_reset_met <= core_reset_met || !rst_n;
      end
    end else if (u_top.apb_rst_n && psel) begin
      open <= 1'b1;
      waits <= '0;
      limit <= wait_limit(paddr, pwrite, !u_top.apb_core_rst_n);
      core_reset_seen <= !u_top.apb_core_rst_n;
      core_reset_met <= !rst_n;
    end
  end

`ifdef LATE_RESET
  // A two-flop copy of the core reset's synchronizer into pclk that never resolves late
  logic       rst_n_pclk1;
  logic       rst_n_pclk2;
  logic [1:0] late_armed = '0;
  always_ff @(posedge pclk) begin
    rst_n_pclk1 <= rst_n;
    rst_n_pclk2 <= rst_n_pclk1;
    late_armed <= late_armed + 2'(late_armed != 2'd2);
  end
`endif

  // An access that meets a core reset at the pin may take one wait state more than the table (Top-level testbench,
  // section APB wait-state proof)
  always_comb begin
`ifdef LATE_RESET
    // The model must still let the core reset's synchronizer into pclk resolve late during an access; this
    // assertion, which compares it with a two-flop copy that always resolves on time, must fail.
    if (open && late_armed == 2'd2) no_late_core_reset: assert (u_top.apb_core_rst_n == rst_n_pclk2);
`elsif PROOF
    if (open && !core_reset_met) waits_within_table: assert (waits <= limit);
    if (open) waits_within_one_more: assert (waits <= limit + 4'(limit != 4'd0));
`elsif QUIET_ONLY
    if (open && !core_reset_met) waits_within_limit: assert (waits <= limit);
`else
    if (open) waits_within_limit: assert (waits <= limit);
`endif
`ifdef SIDE_CHECKS
    if (open && pready && core_reset_seen) reset_cut_error: assert (pslverr);
`endif
  end

`ifdef SIDE_CHECKS
  // UNSYNCHRONIZED DATA
  // The clock-crossing model samples these buses exactly, which holds only if they are stable for a whole period
  // of the sampling clock. Checked from the first edge of each domain that samples its reset.
  always_ff @(posedge clk) begin
    armed_clk <= armed_clk || !u_top.bus_rst_n;
    hold_write_before <= u_top.u_apb_cdc.hold_write;
    hold_addr_before <= u_top.u_apb_cdc.hold_addr;
  end

  always_ff @(posedge pclk) begin
    armed_pclk <= armed_pclk || !u_top.apb_rst_n;
    response_err_before <= u_top.u_apb_cdc.response_err;
  end

  always_comb begin
    if (armed_clk && !u_top.u_apb_cdc.core_busy
        && u_top.u_apb_cdc.request_sync != u_top.u_apb_cdc.acknowledge_toggle) begin
      request_stable: assert (u_top.u_apb_cdc.hold_write == hold_write_before
                              && u_top.u_apb_cdc.hold_addr == hold_addr_before);
    end
    if (armed_pclk && u_top.u_apb_slave.state == 2'd1 && u_top.apb_core_rst_n && !u_top.busy) begin
      response_stable: assert (u_top.u_apb_cdc.response_err == response_err_before);
    end
  end
`endif
endmodule
