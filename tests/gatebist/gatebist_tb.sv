`timescale 1ns/1ps

module gatebist_tb;
  import pos_pkg::*;

  localparam realtime CLK_PERIOD = 7.2337;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_OFFSET = 3.1;
  localparam realtime RESET_LENGTH = 300.0;
  localparam int      APB_SETTLE_EDGES = 16;
  localparam int      APB_WAIT_LIMIT = 40;
  localparam realtime BIST_LIMIT = 30000.0;    // from the start write to done, 2,575 cycles are 18.6 us
  localparam realtime WATCHDOG = 40000.0;
  localparam int      SRAMS = 12;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] BIST_CTRL = 16'h0004;
  localparam logic [15:0] BIST_STATUS = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h504F5334;

  // DESIGN PORTS
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  logic                    map_tx_req [4];
  logic [3:0]              map_tx_slot [4];
  logic                    map_tx_valid [4];
  logic [71:0]             map_tx_data [4];
  logic                    map_rx_valid [4];
  logic [3:0]              map_rx_slot [4];
  logic [71:0]             map_rx_data [4];
  logic                    tm_tx_valid [4];
  logic [71:0]             tm_tx_data [4];
  logic [3:0]              tm_tx_bytes [4];
  logic                    tm_tx_sop [4];
  logic                    tm_tx_eop [4];
  logic [2:0]              tm_tx_chan [4];
  logic [NUM_CHANNELS-1:0] tm_tx_ready [4];
  logic                    tm_rx_valid [4];
  logic [2:0]              tm_rx_chan [4];
  logic [71:0]             tm_rx_data [4];
  logic [3:0]              tm_rx_bytes [4];
  logic                    tm_rx_sop [4];
  logic [3:0]              tm_rx_sop_lane [4];
  logic                    tm_rx_eop [4];
  logic [3:0]              tm_rx_eop_lane [4];
  logic                    tm_rx_err [4];

  logic         nb_in_valid;
  logic [287:0] nb_in_data;
  logic         nb_out_valid;
  logic [287:0] nb_out_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  pos_top dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .map0_tx_req     (map_tx_req[0]),
    .map0_tx_slot    (map_tx_slot[0]),
    .map0_tx_valid   (map_tx_valid[0]),
    .map0_tx_data    (map_tx_data[0]),
    .map0_rx_valid   (map_rx_valid[0]),
    .map0_rx_slot    (map_rx_slot[0]),
    .map0_rx_data    (map_rx_data[0]),
    .tm0_tx_valid    (tm_tx_valid[0]),
    .tm0_tx_data     (tm_tx_data[0]),
    .tm0_tx_bytes    (tm_tx_bytes[0]),
    .tm0_tx_sop      (tm_tx_sop[0]),
    .tm0_tx_eop      (tm_tx_eop[0]),
    .tm0_tx_chan     (tm_tx_chan[0]),
    .tm0_tx_ready    (tm_tx_ready[0]),
    .tm0_rx_valid    (tm_rx_valid[0]),
    .tm0_rx_chan     (tm_rx_chan[0]),
    .tm0_rx_data     (tm_rx_data[0]),
    .tm0_rx_bytes    (tm_rx_bytes[0]),
    .tm0_rx_sop      (tm_rx_sop[0]),
    .tm0_rx_sop_lane (tm_rx_sop_lane[0]),
    .tm0_rx_eop      (tm_rx_eop[0]),
    .tm0_rx_eop_lane (tm_rx_eop_lane[0]),
    .tm0_rx_err      (tm_rx_err[0]),
    .map1_tx_req     (map_tx_req[1]),
    .map1_tx_slot    (map_tx_slot[1]),
    .map1_tx_valid   (map_tx_valid[1]),
    .map1_tx_data    (map_tx_data[1]),
    .map1_rx_valid   (map_rx_valid[1]),
    .map1_rx_slot    (map_rx_slot[1]),
    .map1_rx_data    (map_rx_data[1]),
    .tm1_tx_valid    (tm_tx_valid[1]),
    .tm1_tx_data     (tm_tx_data[1]),
    .tm1_tx_bytes    (tm_tx_bytes[1]),
    .tm1_tx_sop      (tm_tx_sop[1]),
    .tm1_tx_eop      (tm_tx_eop[1]),
    .tm1_tx_chan     (tm_tx_chan[1]),
    .tm1_tx_ready    (tm_tx_ready[1]),
    .tm1_rx_valid    (tm_rx_valid[1]),
    .tm1_rx_chan     (tm_rx_chan[1]),
    .tm1_rx_data     (tm_rx_data[1]),
    .tm1_rx_bytes    (tm_rx_bytes[1]),
    .tm1_rx_sop      (tm_rx_sop[1]),
    .tm1_rx_sop_lane (tm_rx_sop_lane[1]),
    .tm1_rx_eop      (tm_rx_eop[1]),
    .tm1_rx_eop_lane (tm_rx_eop_lane[1]),
    .tm1_rx_err      (tm_rx_err[1]),
    .map2_tx_req     (map_tx_req[2]),
    .map2_tx_slot    (map_tx_slot[2]),
    .map2_tx_valid   (map_tx_valid[2]),
    .map2_tx_data    (map_tx_data[2]),
    .map2_rx_valid   (map_rx_valid[2]),
    .map2_rx_slot    (map_rx_slot[2]),
    .map2_rx_data    (map_rx_data[2]),
    .tm2_tx_valid    (tm_tx_valid[2]),
    .tm2_tx_data     (tm_tx_data[2]),
    .tm2_tx_bytes    (tm_tx_bytes[2]),
    .tm2_tx_sop      (tm_tx_sop[2]),
    .tm2_tx_eop      (tm_tx_eop[2]),
    .tm2_tx_chan     (tm_tx_chan[2]),
    .tm2_tx_ready    (tm_tx_ready[2]),
    .tm2_rx_valid    (tm_rx_valid[2]),
    .tm2_rx_chan     (tm_rx_chan[2]),
    .tm2_rx_data     (tm_rx_data[2]),
    .tm2_rx_bytes    (tm_rx_bytes[2]),
    .tm2_rx_sop      (tm_rx_sop[2]),
    .tm2_rx_sop_lane (tm_rx_sop_lane[2]),
    .tm2_rx_eop      (tm_rx_eop[2]),
    .tm2_rx_eop_lane (tm_rx_eop_lane[2]),
    .tm2_rx_err      (tm_rx_err[2]),
    .map3_tx_req     (map_tx_req[3]),
    .map3_tx_slot    (map_tx_slot[3]),
    .map3_tx_valid   (map_tx_valid[3]),
    .map3_tx_data    (map_tx_data[3]),
    .map3_rx_valid   (map_rx_valid[3]),
    .map3_rx_slot    (map_rx_slot[3]),
    .map3_rx_data    (map_rx_data[3]),
    .tm3_tx_valid    (tm_tx_valid[3]),
    .tm3_tx_data     (tm_tx_data[3]),
    .tm3_tx_bytes    (tm_tx_bytes[3]),
    .tm3_tx_sop      (tm_tx_sop[3]),
    .tm3_tx_eop      (tm_tx_eop[3]),
    .tm3_tx_chan     (tm_tx_chan[3]),
    .tm3_tx_ready    (tm_tx_ready[3]),
    .tm3_rx_valid    (tm_rx_valid[3]),
    .tm3_rx_chan     (tm_rx_chan[3]),
    .tm3_rx_data     (tm_rx_data[3]),
    .tm3_rx_bytes    (tm_rx_bytes[3]),
    .tm3_rx_sop      (tm_rx_sop[3]),
    .tm3_rx_sop_lane (tm_rx_sop_lane[3]),
    .tm3_rx_eop      (tm_rx_eop[3]),
    .tm3_rx_eop_lane (tm_rx_eop_lane[3]),
    .tm3_rx_err      (tm_rx_err[3]),
    .nb_in_valid     (nb_in_valid),
    .nb_in_data      (nb_in_data),
    .nb_out_valid    (nb_out_valid),
    .nb_out_data     (nb_out_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SRAM ACTIVITY
  // Each macro's BIST pins are watched at the macro, so an SRAM that the March never reaches
  // cannot pass on a fail bit that stayed 0. Counting starts with the start write because a
  // random start can make a stray access before the reset has reached the partitions.
  bit counting = 1'b0;
  int sram_writes [SRAMS];
  int sram_reads [SRAMS];
  bit sram_complete [SRAMS];

  sram_activity u_activity_0 (
    .counting      (counting),
    .write_clk     (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_EN),
    .write_select  (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_WEN),
    .write_address (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_EN),
    .read_select   (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_REN),
    .read_address  (dut.u_port0.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[0]),
    .reads         (sram_reads[0]),
    .complete      (sram_complete[0])
  );

  sram_activity u_activity_1 (
    .counting      (counting),
    .write_clk     (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_EN),
    .write_select  (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_WEN),
    .write_address (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_EN),
    .read_select   (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_REN),
    .read_address  (dut.u_port0.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[1]),
    .reads         (sram_reads[1]),
    .complete      (sram_complete[1])
  );

  sram_activity u_activity_2 (
    .counting      (counting),
    .write_clk     (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_EN),
    .write_select  (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_WEN),
    .write_address (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_EN),
    .read_select   (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_REN),
    .read_address  (dut.u_port0.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[2]),
    .reads         (sram_reads[2]),
    .complete      (sram_complete[2])
  );

  sram_activity u_activity_3 (
    .counting      (counting),
    .write_clk     (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_EN),
    .write_select  (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_WEN),
    .write_address (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_EN),
    .read_select   (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_REN),
    .read_address  (dut.u_port1.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[3]),
    .reads         (sram_reads[3]),
    .complete      (sram_complete[3])
  );

  sram_activity u_activity_4 (
    .counting      (counting),
    .write_clk     (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_EN),
    .write_select  (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_WEN),
    .write_address (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_EN),
    .read_select   (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_REN),
    .read_address  (dut.u_port1.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[4]),
    .reads         (sram_reads[4]),
    .complete      (sram_complete[4])
  );

  sram_activity u_activity_5 (
    .counting      (counting),
    .write_clk     (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_EN),
    .write_select  (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_WEN),
    .write_address (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_EN),
    .read_select   (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_REN),
    .read_address  (dut.u_port1.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[5]),
    .reads         (sram_reads[5]),
    .complete      (sram_complete[5])
  );

  sram_activity u_activity_6 (
    .counting      (counting),
    .write_clk     (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_EN),
    .write_select  (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_WEN),
    .write_address (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_EN),
    .read_select   (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_REN),
    .read_address  (dut.u_port2.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[6]),
    .reads         (sram_reads[6]),
    .complete      (sram_complete[6])
  );

  sram_activity u_activity_7 (
    .counting      (counting),
    .write_clk     (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_EN),
    .write_select  (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_WEN),
    .write_address (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_EN),
    .read_select   (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_REN),
    .read_address  (dut.u_port2.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[7]),
    .reads         (sram_reads[7]),
    .complete      (sram_complete[7])
  );

  sram_activity u_activity_8 (
    .counting      (counting),
    .write_clk     (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_EN),
    .write_select  (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_WEN),
    .write_address (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_EN),
    .read_select   (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_REN),
    .read_address  (dut.u_port2.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[8]),
    .reads         (sram_reads[8]),
    .complete      (sram_complete[8])
  );

  sram_activity u_activity_9 (
    .counting      (counting),
    .write_clk     (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_EN),
    .write_select  (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_WEN),
    .write_address (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_EN),
    .read_select   (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_REN),
    .read_address  (dut.u_port3.\u_tx_fifo.u_ram_data0.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[9]),
    .reads         (sram_reads[9]),
    .complete      (sram_complete[9])
  );

  sram_activity u_activity_10 (
    .counting      (counting),
    .write_clk     (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_EN),
    .write_select  (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_WEN),
    .write_address (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_EN),
    .read_select   (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_REN),
    .read_address  (dut.u_port3.\u_tx_fifo.u_ram_data1.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[10]),
    .reads         (sram_reads[10]),
    .complete      (sram_complete[10])
  );

  sram_activity u_activity_11 (
    .counting      (counting),
    .write_clk     (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_CLK),
    .write_bist_en (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_EN),
    .write_select  (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_MEN),
    .write_enable  (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_WEN),
    .write_address (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .A_BIST_ADDR),
    .read_clk      (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_CLK),
    .read_bist_en  (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_EN),
    .read_select   (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_MEN),
    .read_enable   (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_REN),
    .read_address  (dut.u_port3.\u_tx_fifo.u_ram_tag.u_macro .B_BIST_ADDR),
    .writes        (sram_writes[11]),
    .reads         (sram_reads[11]),
    .complete      (sram_complete[11])
  );

  // RESULT
  int errors = 0;

  function automatic void error(input string text);
    $display("GATEBIST ERROR %s (%0t)", text, $realtime);
    errors++;
  endfunction

  function automatic string sram_name(input int index);
    string rams [3] = '{"u_ram_data0", "u_ram_data1", "u_ram_tag"};
    return $sformatf("u_port%0d.u_tx_fifo.%s", index / 3, rams[index % 3]);
  endfunction

  initial begin
    #(WATCHDOG);
    error($sformatf("watchdog expired after %0.0f ns", WATCHDOG));
    $display("GATEBIST FAIL");
    $finish;
  end

  // APB MASTER
  // Outputs change after the rising edge of pclk and inputs are sampled at the falling edge.
  logic [31:0] apb_data;
  bit          apb_error;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      if ($isunknown(apb_pready)) error($sformatf("PREADY unknown during the access to %04h", address));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        error($sformatf("access to %04h got no PREADY in %0d cycles", address, APB_WAIT_LIMIT));
        $display("GATEBIST FAIL");
        $finish;
      end
    end
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
      error($sformatf("access to %04h returned PRDATA %h PSLVERR %b", address, apb_prdata, apb_pslverr));
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [15:0] address);
    apb_access(1'b0, address, 32'd0);
    if (apb_error) error($sformatf("read of %04h ended with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    apb_access(1'b1, address, wdata);
    if (apb_error) error($sformatf("write of %08h to %04h ended with PSLVERR", wdata, address));
  endtask

  // STIMULUS
  initial begin
    logic [31:0] status;
    realtime     start_time;
    realtime     running_time;
    realtime     done_time;
    bit          running_seen;
    int          polls;

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    nb_in_valid = 1'b0;
    nb_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int p = 0; p < 4; p++) begin
      map_tx_req[p] = 1'b0;
      map_tx_slot[p] = '0;
      map_rx_valid[p] = 1'b0;
      map_rx_slot[p] = '0;
      map_rx_data[p] = '0;
      tm_tx_valid[p] = 1'b0;
      tm_tx_data[p] = '0;
      tm_tx_bytes[p] = '0;
      tm_tx_sop[p] = 1'b0;
      tm_tx_eop[p] = 1'b0;
      tm_tx_chan[p] = '0;
    end

    // Both resets together, then the core reset must pass its synchronizer into pclk
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (APB_SETTLE_EDGES) @(posedge pclk);

    apb_read(ID);
    $display("GATEBIST ID %08h", apb_data);
    if (apb_data !== ID_VALUE) error($sformatf("ID reads %08h, expected %08h", apb_data, ID_VALUE));
    apb_read(BIST_STATUS);
    if (apb_data !== 32'd0) error($sformatf("BIST_STATUS reads %08h after reset, expected 0", apb_data));

    // Start and poll until done
    start_time = $realtime;
    counting = 1'b1;
    apb_write(BIST_CTRL, 32'd1);
    running_seen = 1'b0;
    running_time = 0.0;
    polls = 0;
    forever begin
      apb_read(BIST_STATUS);
      status = apb_data;
      polls++;
      if (status[0] === 1'b1 && !running_seen) begin
        running_seen = 1'b1;
        running_time = $realtime;
        apb_read(BIST_CTRL);
        if (apb_data !== 32'd1) error($sformatf("BIST_CTRL reads %08h while BIST runs, expected 1", apb_data));
      end
      if (status[1:0] === 2'b10) break;
      if ($realtime - start_time > BIST_LIMIT) begin
        error($sformatf("BIST not done %0.0f ns after the start write, BIST_STATUS %08h", BIST_LIMIT, status));
        break;
      end
    end
    done_time = $realtime;
    counting = 1'b0;
    #1;
    if (!running_seen) error("BIST_STATUS never showed running");
    $display("GATEBIST BIST_STATUS %08h, running seen %0.0f ns and done %0.0f ns after the start write, %0d polls",
             status, running_time - start_time, done_time - start_time, polls);

    // Status as read through the registers
    if ($isunknown(status)) error($sformatf("BIST_STATUS has unknown bits: %b", status));
    if (status[31:28] !== 4'd0 || status[15:2] !== 14'd0) error($sformatf("BIST_STATUS reserved bits set: %08h", status));
    apb_read(BIST_CTRL);
    if (apb_data !== 32'd0) error($sformatf("BIST_CTRL reads %08h after BIST, expected 0", apb_data));

    for (int index = 0; index < SRAMS; index++) begin
      string verdict;
      string march;
      if (status[16 + index] === 1'b0) begin
        verdict = "pass";
      end else if (status[16 + index] === 1'b1) begin
        verdict = "fail";
      end else begin
        verdict = "unknown";
      end
      if (sram_complete[index]) begin
        march = "complete";
      end else begin
        march = "incomplete";
        error($sformatf("%s was not run through a whole March C-", sram_name(index)));
      end
      $display("GATEBIST SRAM %s %s, BIST writes %0d reads %0d, %s", sram_name(index), verdict,
               sram_writes[index], sram_reads[index], march);
    end
    if (status[27:16] !== 12'd0) error($sformatf("BIST reports failing SRAMs: fail bits %03h", status[27:16]));

    $display("GATEBIST %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
