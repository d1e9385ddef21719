// Top level of the four-port framer core: APB registers, memory test, neighbor bus and four port partitions.
module pos_top
  import pos_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,         // bits 17:16 are taken by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out,

  // Port 0
  input  logic         map0_tx_req,
  input  logic [3:0]   map0_tx_slot,
  output logic         map0_tx_valid,
  output logic [71:0]  map0_tx_data,
  input  logic         map0_rx_valid,
  input  logic [3:0]   map0_rx_slot,
  input  logic [71:0]  map0_rx_data,
  input  logic         tm0_tx_valid,
  input  logic [71:0]  tm0_tx_data,
  input  logic [3:0]   tm0_tx_bytes,
  input  logic         tm0_tx_sop,
  input  logic         tm0_tx_eop,
  input  logic [2:0]   tm0_tx_chan,
  output logic [NUM_CHANNELS-1:0] tm0_tx_ready,
  output logic         tm0_rx_valid,
  output logic [2:0]   tm0_rx_chan,
  output logic [71:0]  tm0_rx_data,
  output logic [3:0]   tm0_rx_bytes,
  output logic         tm0_rx_sop,
  output logic [3:0]   tm0_rx_sop_lane,
  output logic         tm0_rx_eop,
  output logic [3:0]   tm0_rx_eop_lane,
  output logic         tm0_rx_err,
  // Port 1
  input  logic         map1_tx_req,
  input  logic [3:0]   map1_tx_slot,
  output logic         map1_tx_valid,
  output logic [71:0]  map1_tx_data,
  input  logic         map1_rx_valid,
  input  logic [3:0]   map1_rx_slot,
  input  logic [71:0]  map1_rx_data,
  input  logic         tm1_tx_valid,
  input  logic [71:0]  tm1_tx_data,
  input  logic [3:0]   tm1_tx_bytes,
  input  logic         tm1_tx_sop,
  input  logic         tm1_tx_eop,
  input  logic [2:0]   tm1_tx_chan,
  output logic [NUM_CHANNELS-1:0] tm1_tx_ready,
  output logic         tm1_rx_valid,
  output logic [2:0]   tm1_rx_chan,
  output logic [71:0]  tm1_rx_data,
  output logic [3:0]   tm1_rx_bytes,
  output logic         tm1_rx_sop,
  output logic [3:0]   tm1_rx_sop_lane,
  output logic         tm1_rx_eop,
  output logic [3:0]   tm1_rx_eop_lane,
  output logic         tm1_rx_err,
  // Port 2
  input  logic         map2_tx_req,
  input  logic [3:0]   map2_tx_slot,
  output logic         map2_tx_valid,
  output logic [71:0]  map2_tx_data,
  input  logic         map2_rx_valid,
  input  logic [3:0]   map2_rx_slot,
  input  logic [71:0]  map2_rx_data,
  input  logic         tm2_tx_valid,
  input  logic [71:0]  tm2_tx_data,
  input  logic [3:0]   tm2_tx_bytes,
  input  logic         tm2_tx_sop,
  input  logic         tm2_tx_eop,
  input  logic [2:0]   tm2_tx_chan,
  output logic [NUM_CHANNELS-1:0] tm2_tx_ready,
  output logic         tm2_rx_valid,
  output logic [2:0]   tm2_rx_chan,
  output logic [71:0]  tm2_rx_data,
  output logic [3:0]   tm2_rx_bytes,
  output logic         tm2_rx_sop,
  output logic [3:0]   tm2_rx_sop_lane,
  output logic         tm2_rx_eop,
  output logic [3:0]   tm2_rx_eop_lane,
  output logic         tm2_rx_err,
  // Port 3
  input  logic         map3_tx_req,
  input  logic [3:0]   map3_tx_slot,
  output logic         map3_tx_valid,
  output logic [71:0]  map3_tx_data,
  input  logic         map3_rx_valid,
  input  logic [3:0]   map3_rx_slot,
  input  logic [71:0]  map3_rx_data,
  input  logic         tm3_tx_valid,
  input  logic [71:0]  tm3_tx_data,
  input  logic [3:0]   tm3_tx_bytes,
  input  logic         tm3_tx_sop,
  input  logic         tm3_tx_eop,
  input  logic [2:0]   tm3_tx_chan,
  output logic [NUM_CHANNELS-1:0] tm3_tx_ready,
  output logic         tm3_rx_valid,
  output logic [2:0]   tm3_rx_chan,
  output logic [71:0]  tm3_rx_data,
  output logic [3:0]   tm3_rx_bytes,
  output logic         tm3_rx_sop,
  output logic [3:0]   tm3_rx_sop_lane,
  output logic         tm3_rx_eop,
  output logic [3:0]   tm3_rx_eop_lane,
  output logic         tm3_rx_err,

  // Neighbor bus
  input  logic         nb_in_valid,
  input  logic [287:0] nb_in_data,
  output logic         nb_out_valid,
  output logic [287:0] nb_out_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_core_rst_n;
  logic        bus_rst_n;

  logic        start;
  logic        start_write;
  logic [15:0] start_addr;
  logic [31:0] start_wdata;
  logic        busy;
  logic [31:0] done_rdata;
  logic        done_err;

  // Register bus: node 0 is mbist_ctrl, node 1 + I is port I
  logic        req_valid [0:4];
  logic        req_write [0:4];
  logic [15:0] req_addr [0:4];
  logic [31:0] req_wdata [0:4];
  logic        rsp_valid [0:5];
  logic        rsp_err [0:5];
  logic [31:0] rsp_rdata [0:5];

  logic        bist_req;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [3:0]  bist_quiet;
  logic [11:0] bist_fail;

  logic [3:0]  port_rst_n;
  logic [47:0] cfg_tx_cal [0:3];
  logic [3:0]  cfg_tx_cal_commit;
  logic [47:0] cfg_rx_cal [0:3];
  logic [3:0]  cfg_rx_cal_commit;
  logic [7:0]  cfg_tx_threshold [0:3];
  logic [3:0]  cfg_tx_cal_loaded;
  logic [3:0]  cfg_rx_cal_loaded;
  logic [3:0]  cnt_tx_frames;
  logic [3:0]  cnt_tx_bytes [0:3];
  logic [3:0]  cnt_tx_aborts;
  logic [3:0]  cnt_rx_frames;
  logic [3:0]  cnt_rx_bytes [0:3];
  logic [2:0]  cnt_rx_aborts [0:3];
  logic [3:0]  cnt_rx_crc_errors;
  logic [2:0]  cnt_rx_runts [0:3];

  // RESETS
  reset_sync u_reset_sync_core (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .rst_n     (apb_rst_n)
  );

  // APB FRONT END
  apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_rst_n  (apb_core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .start       (start),
    .start_write (start_write),
    .start_addr  (start_addr),
    .start_wdata (start_wdata),
    .busy        (busy),
    .done_rdata  (done_rdata),
    .done_err    (done_err)
  );

  apb_cdc u_apb_cdc (
    .pclk           (pclk),
    .clk            (clk),
    .raw_rst_n      (rst_n),
    .raw_presetn    (presetn),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_core_rst_n (apb_core_rst_n),
    .start          (start),
    .start_write    (start_write),
    .start_addr     (start_addr),
    .start_wdata    (start_wdata),
    .busy           (busy),
    .done_rdata     (done_rdata),
    .done_err       (done_err),
    .bus_rst_n      (bus_rst_n),
    .bus_req_valid  (req_valid[0]),
    .bus_req_write  (req_write[0]),
    .bus_req_addr   (req_addr[0]),
    .bus_req_wdata  (req_wdata[0]),
    .bus_rsp_valid  (rsp_valid[0]),
    .bus_rsp_err    (rsp_err[0]),
    .bus_rsp_rdata  (rsp_rdata[0])
  );

  // MEMORY TEST AND TOP REGISTERS
  mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bus_rst_n     (bus_rst_n),
    .req_in_valid  (req_valid[0]),
    .req_in_write  (req_write[0]),
    .req_in_addr   (req_addr[0]),
    .req_in_wdata  (req_wdata[0]),
    .rsp_out_valid (rsp_valid[0]),
    .rsp_out_err   (rsp_err[0]),
    .rsp_out_rdata (rsp_rdata[0]),
    .req_out_valid (req_valid[1]),
    .req_out_write (req_write[1]),
    .req_out_addr  (req_addr[1]),
    .req_out_wdata (req_wdata[1]),
    .rsp_in_valid  (rsp_valid[1]),
    .rsp_in_err    (rsp_err[1]),
    .rsp_in_rdata  (rsp_rdata[1]),
    .bist_req      (bist_req),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_quiet    (bist_quiet),
    .bist_fail     (bist_fail)
  );

  // NEIGHBOR BUS
  nb_pipe u_nb_pipe (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .nb_in_valid  (nb_in_valid),
    .nb_in_data   (nb_in_data),
    .nb_out_valid (nb_out_valid),
    .nb_out_data  (nb_out_data)
  );

  // East end of the register bus
  assign rsp_valid[5] = 1'b0;
  assign rsp_err[5] = 1'b0;
  assign rsp_rdata[5] = '0;

  // Top scan chains are stitched by scan insertion
  assign scan_out[17:16] = 2'b00;

  // PORT 0
  port_regs #(
    .PORT (0)
  ) u_port_regs0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bus_rst_n         (bus_rst_n),
    .req_in_valid      (req_valid[1]),
    .req_in_write      (req_write[1]),
    .req_in_addr       (req_addr[1]),
    .req_in_wdata      (req_wdata[1]),
    .rsp_out_valid     (rsp_valid[1]),
    .rsp_out_err       (rsp_err[1]),
    .rsp_out_rdata     (rsp_rdata[1]),
    .req_out_valid     (req_valid[2]),
    .req_out_write     (req_write[2]),
    .req_out_addr      (req_addr[2]),
    .req_out_wdata     (req_wdata[2]),
    .rsp_in_valid      (rsp_valid[2]),
    .rsp_in_err        (rsp_err[2]),
    .rsp_in_rdata      (rsp_rdata[2]),
    .port_rst_n        (port_rst_n[0]),
    .cfg_tx_cal        (cfg_tx_cal[0]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[0]),
    .cfg_rx_cal        (cfg_rx_cal[0]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[0]),
    .cfg_tx_threshold  (cfg_tx_threshold[0]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[0]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[0]),
    .cnt_tx_frames     (cnt_tx_frames[0]),
    .cnt_tx_bytes      (cnt_tx_bytes[0]),
    .cnt_tx_aborts     (cnt_tx_aborts[0]),
    .cnt_rx_frames     (cnt_rx_frames[0]),
    .cnt_rx_bytes      (cnt_rx_bytes[0]),
    .cnt_rx_aborts     (cnt_rx_aborts[0]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[0]),
    .cnt_rx_runts      (cnt_rx_runts[0])
  );

  pos_port u_port0 (
    .clk               (clk),
    .rst_n             (port_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .map_tx_req        (map0_tx_req),
    .map_tx_slot       (map0_tx_slot),
    .map_tx_valid      (map0_tx_valid),
    .map_tx_data       (map0_tx_data),
    .map_rx_valid      (map0_rx_valid),
    .map_rx_slot       (map0_rx_slot),
    .map_rx_data       (map0_rx_data),
    .tm_tx_valid       (tm0_tx_valid),
    .tm_tx_data        (tm0_tx_data),
    .tm_tx_bytes       (tm0_tx_bytes),
    .tm_tx_sop         (tm0_tx_sop),
    .tm_tx_eop         (tm0_tx_eop),
    .tm_tx_chan        (tm0_tx_chan),
    .tm_tx_ready       (tm0_tx_ready),
    .tm_rx_valid       (tm0_rx_valid),
    .tm_rx_chan        (tm0_rx_chan),
    .tm_rx_data        (tm0_rx_data),
    .tm_rx_bytes       (tm0_rx_bytes),
    .tm_rx_sop         (tm0_rx_sop),
    .tm_rx_sop_lane    (tm0_rx_sop_lane),
    .tm_rx_eop         (tm0_rx_eop),
    .tm_rx_eop_lane    (tm0_rx_eop_lane),
    .tm_rx_err         (tm0_rx_err),
    .cfg_tx_cal        (cfg_tx_cal[0]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[0]),
    .cfg_rx_cal        (cfg_rx_cal[0]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[0]),
    .cfg_tx_threshold  (cfg_tx_threshold[0]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[0]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[0]),
    .cnt_tx_frames     (cnt_tx_frames[0]),
    .cnt_tx_bytes      (cnt_tx_bytes[0]),
    .cnt_tx_aborts     (cnt_tx_aborts[0]),
    .cnt_rx_frames     (cnt_rx_frames[0]),
    .cnt_rx_bytes      (cnt_rx_bytes[0]),
    .cnt_rx_aborts     (cnt_rx_aborts[0]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[0]),
    .cnt_rx_runts      (cnt_rx_runts[0]),
    .bist_req          (bist_req),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_quiet        (bist_quiet[0]),
    .bist_fail         (bist_fail[2:0])
  );

  // PORT 1
  port_regs #(
    .PORT (1)
  ) u_port_regs1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bus_rst_n         (bus_rst_n),
    .req_in_valid      (req_valid[2]),
    .req_in_write      (req_write[2]),
    .req_in_addr       (req_addr[2]),
    .req_in_wdata      (req_wdata[2]),
    .rsp_out_valid     (rsp_valid[2]),
    .rsp_out_err       (rsp_err[2]),
    .rsp_out_rdata     (rsp_rdata[2]),
    .req_out_valid     (req_valid[3]),
    .req_out_write     (req_write[3]),
    .req_out_addr      (req_addr[3]),
    .req_out_wdata     (req_wdata[3]),
    .rsp_in_valid      (rsp_valid[3]),
    .rsp_in_err        (rsp_err[3]),
    .rsp_in_rdata      (rsp_rdata[3]),
    .port_rst_n        (port_rst_n[1]),
    .cfg_tx_cal        (cfg_tx_cal[1]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[1]),
    .cfg_rx_cal        (cfg_rx_cal[1]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[1]),
    .cfg_tx_threshold  (cfg_tx_threshold[1]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[1]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[1]),
    .cnt_tx_frames     (cnt_tx_frames[1]),
    .cnt_tx_bytes      (cnt_tx_bytes[1]),
    .cnt_tx_aborts     (cnt_tx_aborts[1]),
    .cnt_rx_frames     (cnt_rx_frames[1]),
    .cnt_rx_bytes      (cnt_rx_bytes[1]),
    .cnt_rx_aborts     (cnt_rx_aborts[1]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[1]),
    .cnt_rx_runts      (cnt_rx_runts[1])
  );

  pos_port u_port1 (
    .clk               (clk),
    .rst_n             (port_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .map_tx_req        (map1_tx_req),
    .map_tx_slot       (map1_tx_slot),
    .map_tx_valid      (map1_tx_valid),
    .map_tx_data       (map1_tx_data),
    .map_rx_valid      (map1_rx_valid),
    .map_rx_slot       (map1_rx_slot),
    .map_rx_data       (map1_rx_data),
    .tm_tx_valid       (tm1_tx_valid),
    .tm_tx_data        (tm1_tx_data),
    .tm_tx_bytes       (tm1_tx_bytes),
    .tm_tx_sop         (tm1_tx_sop),
    .tm_tx_eop         (tm1_tx_eop),
    .tm_tx_chan        (tm1_tx_chan),
    .tm_tx_ready       (tm1_tx_ready),
    .tm_rx_valid       (tm1_rx_valid),
    .tm_rx_chan        (tm1_rx_chan),
    .tm_rx_data        (tm1_rx_data),
    .tm_rx_bytes       (tm1_rx_bytes),
    .tm_rx_sop         (tm1_rx_sop),
    .tm_rx_sop_lane    (tm1_rx_sop_lane),
    .tm_rx_eop         (tm1_rx_eop),
    .tm_rx_eop_lane    (tm1_rx_eop_lane),
    .tm_rx_err         (tm1_rx_err),
    .cfg_tx_cal        (cfg_tx_cal[1]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[1]),
    .cfg_rx_cal        (cfg_rx_cal[1]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[1]),
    .cfg_tx_threshold  (cfg_tx_threshold[1]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[1]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[1]),
    .cnt_tx_frames     (cnt_tx_frames[1]),
    .cnt_tx_bytes      (cnt_tx_bytes[1]),
    .cnt_tx_aborts     (cnt_tx_aborts[1]),
    .cnt_rx_frames     (cnt_rx_frames[1]),
    .cnt_rx_bytes      (cnt_rx_bytes[1]),
    .cnt_rx_aborts     (cnt_rx_aborts[1]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[1]),
    .cnt_rx_runts      (cnt_rx_runts[1]),
    .bist_req          (bist_req),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_quiet        (bist_quiet[1]),
    .bist_fail         (bist_fail[5:3])
  );

  // PORT 2
  port_regs #(
    .PORT (2)
  ) u_port_regs2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bus_rst_n         (bus_rst_n),
    .req_in_valid      (req_valid[3]),
    .req_in_write      (req_write[3]),
    .req_in_addr       (req_addr[3]),
    .req_in_wdata      (req_wdata[3]),
    .rsp_out_valid     (rsp_valid[3]),
    .rsp_out_err       (rsp_err[3]),
    .rsp_out_rdata     (rsp_rdata[3]),
    .req_out_valid     (req_valid[4]),
    .req_out_write     (req_write[4]),
    .req_out_addr      (req_addr[4]),
    .req_out_wdata     (req_wdata[4]),
    .rsp_in_valid      (rsp_valid[4]),
    .rsp_in_err        (rsp_err[4]),
    .rsp_in_rdata      (rsp_rdata[4]),
    .port_rst_n        (port_rst_n[2]),
    .cfg_tx_cal        (cfg_tx_cal[2]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[2]),
    .cfg_rx_cal        (cfg_rx_cal[2]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[2]),
    .cfg_tx_threshold  (cfg_tx_threshold[2]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[2]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[2]),
    .cnt_tx_frames     (cnt_tx_frames[2]),
    .cnt_tx_bytes      (cnt_tx_bytes[2]),
    .cnt_tx_aborts     (cnt_tx_aborts[2]),
    .cnt_rx_frames     (cnt_rx_frames[2]),
    .cnt_rx_bytes      (cnt_rx_bytes[2]),
    .cnt_rx_aborts     (cnt_rx_aborts[2]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[2]),
    .cnt_rx_runts      (cnt_rx_runts[2])
  );

  pos_port u_port2 (
    .clk               (clk),
    .rst_n             (port_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .map_tx_req        (map2_tx_req),
    .map_tx_slot       (map2_tx_slot),
    .map_tx_valid      (map2_tx_valid),
    .map_tx_data       (map2_tx_data),
    .map_rx_valid      (map2_rx_valid),
    .map_rx_slot       (map2_rx_slot),
    .map_rx_data       (map2_rx_data),
    .tm_tx_valid       (tm2_tx_valid),
    .tm_tx_data        (tm2_tx_data),
    .tm_tx_bytes       (tm2_tx_bytes),
    .tm_tx_sop         (tm2_tx_sop),
    .tm_tx_eop         (tm2_tx_eop),
    .tm_tx_chan        (tm2_tx_chan),
    .tm_tx_ready       (tm2_tx_ready),
    .tm_rx_valid       (tm2_rx_valid),
    .tm_rx_chan        (tm2_rx_chan),
    .tm_rx_data        (tm2_rx_data),
    .tm_rx_bytes       (tm2_rx_bytes),
    .tm_rx_sop         (tm2_rx_sop),
    .tm_rx_sop_lane    (tm2_rx_sop_lane),
    .tm_rx_eop         (tm2_rx_eop),
    .tm_rx_eop_lane    (tm2_rx_eop_lane),
    .tm_rx_err         (tm2_rx_err),
    .cfg_tx_cal        (cfg_tx_cal[2]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[2]),
    .cfg_rx_cal        (cfg_rx_cal[2]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[2]),
    .cfg_tx_threshold  (cfg_tx_threshold[2]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[2]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[2]),
    .cnt_tx_frames     (cnt_tx_frames[2]),
    .cnt_tx_bytes      (cnt_tx_bytes[2]),
    .cnt_tx_aborts     (cnt_tx_aborts[2]),
    .cnt_rx_frames     (cnt_rx_frames[2]),
    .cnt_rx_bytes      (cnt_rx_bytes[2]),
    .cnt_rx_aborts     (cnt_rx_aborts[2]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[2]),
    .cnt_rx_runts      (cnt_rx_runts[2]),
    .bist_req          (bist_req),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_quiet        (bist_quiet[2]),
    .bist_fail         (bist_fail[8:6])
  );

  // PORT 3
  port_regs #(
    .PORT (3)
  ) u_port_regs3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bus_rst_n         (bus_rst_n),
    .req_in_valid      (req_valid[4]),
    .req_in_write      (req_write[4]),
    .req_in_addr       (req_addr[4]),
    .req_in_wdata      (req_wdata[4]),
    .rsp_out_valid     (rsp_valid[4]),
    .rsp_out_err       (rsp_err[4]),
    .rsp_out_rdata     (rsp_rdata[4]),
    /* verilator lint_off PINCONNECTEMPTY */
    .req_out_valid     (),
    .req_out_write     (),
    .req_out_addr      (),
    .req_out_wdata     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rsp_in_valid      (rsp_valid[5]),
    .rsp_in_err        (rsp_err[5]),
    .rsp_in_rdata      (rsp_rdata[5]),
    .port_rst_n        (port_rst_n[3]),
    .cfg_tx_cal        (cfg_tx_cal[3]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[3]),
    .cfg_rx_cal        (cfg_rx_cal[3]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[3]),
    .cfg_tx_threshold  (cfg_tx_threshold[3]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[3]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[3]),
    .cnt_tx_frames     (cnt_tx_frames[3]),
    .cnt_tx_bytes      (cnt_tx_bytes[3]),
    .cnt_tx_aborts     (cnt_tx_aborts[3]),
    .cnt_rx_frames     (cnt_rx_frames[3]),
    .cnt_rx_bytes      (cnt_rx_bytes[3]),
    .cnt_rx_aborts     (cnt_rx_aborts[3]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[3]),
    .cnt_rx_runts      (cnt_rx_runts[3])
  );

  pos_port u_port3 (
    .clk               (clk),
    .rst_n             (port_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .map_tx_req        (map3_tx_req),
    .map_tx_slot       (map3_tx_slot),
    .map_tx_valid      (map3_tx_valid),
    .map_tx_data       (map3_tx_data),
    .map_rx_valid      (map3_rx_valid),
    .map_rx_slot       (map3_rx_slot),
    .map_rx_data       (map3_rx_data),
    .tm_tx_valid       (tm3_tx_valid),
    .tm_tx_data        (tm3_tx_data),
    .tm_tx_bytes       (tm3_tx_bytes),
    .tm_tx_sop         (tm3_tx_sop),
    .tm_tx_eop         (tm3_tx_eop),
    .tm_tx_chan        (tm3_tx_chan),
    .tm_tx_ready       (tm3_tx_ready),
    .tm_rx_valid       (tm3_rx_valid),
    .tm_rx_chan        (tm3_rx_chan),
    .tm_rx_data        (tm3_rx_data),
    .tm_rx_bytes       (tm3_rx_bytes),
    .tm_rx_sop         (tm3_rx_sop),
    .tm_rx_sop_lane    (tm3_rx_sop_lane),
    .tm_rx_eop         (tm3_rx_eop),
    .tm_rx_eop_lane    (tm3_rx_eop_lane),
    .tm_rx_err         (tm3_rx_err),
    .cfg_tx_cal        (cfg_tx_cal[3]),
    .cfg_tx_cal_commit (cfg_tx_cal_commit[3]),
    .cfg_rx_cal        (cfg_rx_cal[3]),
    .cfg_rx_cal_commit (cfg_rx_cal_commit[3]),
    .cfg_tx_threshold  (cfg_tx_threshold[3]),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded[3]),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded[3]),
    .cnt_tx_frames     (cnt_tx_frames[3]),
    .cnt_tx_bytes      (cnt_tx_bytes[3]),
    .cnt_tx_aborts     (cnt_tx_aborts[3]),
    .cnt_rx_frames     (cnt_rx_frames[3]),
    .cnt_rx_bytes      (cnt_rx_bytes[3]),
    .cnt_rx_aborts     (cnt_rx_aborts[3]),
    .cnt_rx_crc_errors (cnt_rx_crc_errors[3]),
    .cnt_rx_runts      (cnt_rx_runts[3]),
    .bist_req          (bist_req),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_quiet        (bist_quiet[3]),
    .bist_fail         (bist_fail[11:9])
  );

endmodule
