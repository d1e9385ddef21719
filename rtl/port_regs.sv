// Register slice of one port: calendars, threshold and counters, on the pipelined register bus.
module port_regs
  import pos_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,            // core reset
  input  logic        bus_rst_n,        // register bus reset

  // Register bus from the west
  input  logic        req_in_valid,
  input  logic        req_in_write,
  input  logic [15:0] req_in_addr,
  input  logic [31:0] req_in_wdata,
  output logic        rsp_out_valid,
  output logic        rsp_out_err,
  output logic [31:0] rsp_out_rdata,

  // Register bus to the east
  output logic        req_out_valid,
  output logic        req_out_write,
  output logic [15:0] req_out_addr,
  output logic [31:0] req_out_wdata,
  input  logic        rsp_in_valid,
  input  logic        rsp_in_err,
  input  logic [31:0] rsp_in_rdata,

  // Partition
  output logic        port_rst_n,
  output logic [47:0] cfg_tx_cal,
  output logic        cfg_tx_cal_commit,
  output logic [47:0] cfg_rx_cal,
  output logic        cfg_rx_cal_commit,
  output logic [7:0]  cfg_tx_threshold,
  input  logic        cfg_tx_cal_loaded,
  input  logic        cfg_rx_cal_loaded,
  input  logic        cnt_tx_frames,
  input  logic [3:0]  cnt_tx_bytes,
  input  logic        cnt_tx_aborts,
  input  logic        cnt_rx_frames,
  input  logic [3:0]  cnt_rx_bytes,
  input  logic [2:0]  cnt_rx_aborts,
  input  logic        cnt_rx_crc_errors,
  input  logic [2:0]  cnt_rx_runts
);

  localparam logic [7:0] PAGE = 8'h10 + 8'(PORT);
  localparam logic [7:0] THRESHOLD_RESET = 8'd16;

  // Slot s carries channel s mod NUM_CHANNELS after reset
  function automatic logic [47:0] default_calendar();
    logic [47:0] calendar;
    for (int slot = 0; slot < SLOTS; slot++) begin
      calendar[CHAN_BITS * slot +: CHAN_BITS] = CHAN_BITS'(slot % NUM_CHANNELS);
    end
    return calendar;
  endfunction

  localparam logic [47:0] CALENDAR_RESET = default_calendar();

  logic        req_q_valid;
  logic        req_q_write;
  logic [15:0] req_q_addr;
  logic [31:0] req_q_wdata;
  logic        hit;
  logic        write_hit;
  logic [5:0]  word;
  logic        refused;
  logic [31:0] read_data;

  logic        tx_loaded_q;
  logic        rx_loaded_q;
  logic        tx_frames_q;
  logic [3:0]  tx_bytes_q;
  logic        tx_aborts_q;
  logic        rx_frames_q;
  logic [3:0]  rx_bytes_q;
  logic [2:0]  rx_aborts_q;
  logic        rx_crc_errors_q;
  logic [2:0]  rx_runts_q;

  logic [31:0] tx_frames;
  logic [31:0] tx_bytes;
  logic [31:0] tx_aborts;
  logic [31:0] rx_frames;
  logic [31:0] rx_bytes;
  logic [31:0] rx_aborts;
  logic [31:0] rx_crc_errors;
  logic [31:0] rx_runts;

  // PARTITION RESET
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // REGISTER BUS NODE
  // Every request passes east. A slice answers only its own page, and a
  // response moves one slice west per cycle.
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      req_q_valid <= 1'b0;
    end else begin
      req_q_valid <= req_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_q_write <= req_in_write;
    req_q_addr <= req_in_addr;
    req_q_wdata <= req_in_wdata;
  end

  assign req_out_valid = req_q_valid;
  assign req_out_write = req_q_write;
  assign req_out_addr = req_q_addr;
  assign req_out_wdata = req_q_wdata;

  assign hit = req_q_valid && (req_q_addr[15:8] == PAGE);
  assign write_hit = hit && req_q_write;
  assign word = req_q_addr[7:2];

  // A calendar bank is frozen while its commit is pending
  always_comb begin
    case (word)
      6'h00, 6'h01: refused = cfg_tx_cal_commit;
      6'h02, 6'h03: refused = cfg_rx_cal_commit;
      default: refused = 1'b0;
    endcase
  end

  always_comb begin
    case (word)
      6'h00: read_data = {2'd0, cfg_tx_cal[29:0]};
      6'h01: read_data = {14'd0, cfg_tx_cal[47:30]};
      6'h02: read_data = {2'd0, cfg_rx_cal[29:0]};
      6'h03: read_data = {14'd0, cfg_rx_cal[47:30]};
      6'h04: read_data = {30'd0, cfg_rx_cal_commit, cfg_tx_cal_commit};
      6'h05: read_data = {24'd0, cfg_tx_threshold};
      6'h10: read_data = tx_frames;
      6'h11: read_data = tx_bytes;
      6'h12: read_data = tx_aborts;
      6'h13: read_data = rx_frames;
      6'h14: read_data = rx_bytes;
      6'h15: read_data = rx_aborts;
      6'h16: read_data = rx_crc_errors;
      6'h17: read_data = rx_runts;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= hit || rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      rsp_out_err <= req_q_write && refused;
      rsp_out_rdata <= req_q_write ? 32'd0 : read_data;
    end else begin
      rsp_out_err <= rsp_in_err;
      rsp_out_rdata <= rsp_in_rdata;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tx_cal <= CALENDAR_RESET;
      cfg_rx_cal <= CALENDAR_RESET;
      cfg_tx_threshold <= THRESHOLD_RESET;
    end else if (write_hit && !refused) begin
      case (word)
        6'h00: cfg_tx_cal[29:0] <= req_q_wdata[29:0];
        6'h01: cfg_tx_cal[47:30] <= req_q_wdata[17:0];
        6'h02: cfg_rx_cal[29:0] <= req_q_wdata[29:0];
        6'h03: cfg_rx_cal[47:30] <= req_q_wdata[17:0];
        6'h05: cfg_tx_threshold <= req_q_wdata[7:0];
        default: ;
      endcase
    end
  end

  // CALENDAR COMMIT
  // A software set in the cycle of a loaded pulse wins, which costs one more
  // load of the same frozen bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_loaded_q <= 1'b0;
      rx_loaded_q <= 1'b0;
    end else begin
      tx_loaded_q <= cfg_tx_cal_loaded;
      rx_loaded_q <= cfg_rx_cal_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tx_cal_commit <= 1'b0;
      cfg_rx_cal_commit <= 1'b0;
    end else begin
      if (write_hit && (word == 6'h04) && req_q_wdata[0]) begin
        cfg_tx_cal_commit <= 1'b1;
      end else if (tx_loaded_q) begin
        cfg_tx_cal_commit <= 1'b0;
      end
      if (write_hit && (word == 6'h04) && req_q_wdata[1]) begin
        cfg_rx_cal_commit <= 1'b1;
      end else if (rx_loaded_q) begin
        cfg_rx_cal_commit <= 1'b0;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frames_q <= '0;
      tx_bytes_q <= '0;
      tx_aborts_q <= '0;
      rx_frames_q <= '0;
      rx_bytes_q <= '0;
      rx_aborts_q <= '0;
      rx_crc_errors_q <= '0;
      rx_runts_q <= '0;
    end else begin
      tx_frames_q <= cnt_tx_frames;
      tx_bytes_q <= cnt_tx_bytes;
      tx_aborts_q <= cnt_tx_aborts;
      rx_frames_q <= cnt_rx_frames;
      rx_bytes_q <= cnt_rx_bytes;
      rx_aborts_q <= cnt_rx_aborts;
      rx_crc_errors_q <= cnt_rx_crc_errors;
      rx_runts_q <= cnt_rx_runts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frames <= '0;
      tx_bytes <= '0;
      tx_aborts <= '0;
      rx_frames <= '0;
      rx_bytes <= '0;
      rx_aborts <= '0;
      rx_crc_errors <= '0;
      rx_runts <= '0;
    end else begin
      tx_frames <= tx_frames + 32'(tx_frames_q);
      tx_bytes <= tx_bytes + 32'(tx_bytes_q);
      tx_aborts <= tx_aborts + 32'(tx_aborts_q);
      rx_frames <= rx_frames + 32'(rx_frames_q);
      rx_bytes <= rx_bytes + 32'(rx_bytes_q);
      rx_aborts <= rx_aborts + 32'(rx_aborts_q);
      rx_crc_errors <= rx_crc_errors + 32'(rx_crc_errors_q);
      rx_runts <= rx_runts + 32'(rx_runts_q);
    end
  end

endmodule
