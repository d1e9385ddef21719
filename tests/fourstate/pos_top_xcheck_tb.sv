`timescale 1ns/1ps

module pos_top_xcheck_tb;
  import pos_pkg::*;

  localparam realtime CLK_PERIOD = 7.2337;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_OFFSET = 3.0;
  localparam realtime RESET_LENGTH = 240.0;
  localparam int      IDLE_CYCLES = 400;
  localparam int      TRAFFIC_CYCLES = 300;
  localparam int      LATENCY = 9;
  localparam int      CORE_SETTLE_EDGES = 6;     // edge 5 loads the valid registers, one edge of margin
  localparam int      APB_SETTLE_EDGES = 5;      // synchronizer with a missed edge, then the slave
  localparam int      PORT_CHECKS = 12;
  localparam int      TOP_CHECKS = 6;
  localparam int      CHECKS = 4 * PORT_CHECKS + TOP_CHECKS;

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

  // EDGE COUNTS
  int core_cycle = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int apb_reset_edges = 0;
  bit traffic = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges <= apb_reset_edges + 1;
    end
  end

  // RESETS AND IDLE INPUTS
  // Nothing in the design or the SRAM models is initialized, so only the resets can make an output known.
  // nb_in_valid is driven from time 0 because nb_out_valid has no reset and is defined only two
  // edges after it.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int port = 0; port < 4; port++) begin
      map_tx_req[port] = 1'b0;
      map_tx_slot[port] = '0;
      map_rx_valid[port] = 1'b0;
      map_rx_slot[port] = '0;
      map_rx_data[port] = {9{8'h7E}};
      tm_tx_valid[port] = 1'b0;
      tm_tx_data[port] = '0;
      tm_tx_bytes[port] = '0;
      tm_tx_sop[port] = 1'b0;
      tm_tx_eop[port] = 1'b0;
      tm_tx_chan[port] = '0;
    end
    nb_in_valid = 1'b0;
    nb_in_data = {36{8'hA5}};
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;

    wait (core_release_edges == IDLE_CYCLES);
    traffic = 1'b1;
  end

  // MAPPER LOOPBACK
  // After the idle part every port requests slots 0 to 15 at every edge and its transmit words are
  // fed back to its receive side, so that the FIFO and the receive path leave their reset state.
  logic [3:0] requested_slot [4][16];
  int         tm_frames [4];

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      requested_slot[port][core_cycle % 16] <= map_tx_slot[port];
    end
  end

  always @(negedge clk) begin
    if (traffic) begin
      for (int port = 0; port < 4; port++) begin
        map_tx_req[port] <= 1'b1;
        map_tx_slot[port] <= map_tx_slot[port] + 4'd1;
        map_rx_valid[port] <= map_tx_valid[port] === 1'b1;
        map_rx_slot[port] <= requested_slot[port][(core_cycle - LATENCY + 16) % 16];
        map_rx_data[port] <= map_tx_data[port];
      end
    end
  end

  // TRAFFIC MANAGER FRAMES
  // One-word frames of nine bytes, one every 32 cycles on the next channel, whenever its ready is 1.
  initial begin
    for (int port = 0; port < 4; port++) begin
      tm_frames[port] = 0;
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      tm_tx_valid[port] <= 1'b0;
      if (traffic && core_cycle % 32 == 0 && tm_tx_ready[port][tm_frames[port] % NUM_CHANNELS] === 1'b1) begin
        tm_tx_valid[port] <= 1'b1;
        tm_tx_data[port] <= {8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'(port), 8'(tm_frames[port])};
        tm_tx_bytes[port] <= 4'd9;
        tm_tx_sop[port] <= 1'b1;
        tm_tx_eop[port] <= 1'b1;
        tm_tx_chan[port] <= 3'(tm_frames[port] % NUM_CHANNELS);
        tm_frames[port] <= tm_frames[port] + 1;
      end
    end
  end

  // APB READS
  task automatic apb_read(input logic [15:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    wait (traffic);
    apb_read(16'h0000);
    repeat (20) @(negedge pclk);
    apb_read(16'h1040);
  end

  // CHECK RECORDS
  // A check that is never sampled fails, since a qualifier that never rises would otherwise pass it.
  string   check_name [CHECKS];
  int      good_samples [CHECKS];
  int      bad_samples [CHECKS];
  int      first_bad_cycle [CHECKS];
  string   first_bad_phase [CHECKS];
  realtime first_bad_time [CHECKS];
  string   first_bad_value [CHECKS];

  initial begin
    for (int port = 0; port < 4; port++) begin
      check_name[port * PORT_CHECKS + 0] = $sformatf("map%0d_tx_valid", port);
      check_name[port * PORT_CHECKS + 1] = $sformatf("tm%0d_tx_ready", port);
      check_name[port * PORT_CHECKS + 2] = $sformatf("tm%0d_rx_valid", port);
      check_name[port * PORT_CHECKS + 3] = $sformatf("tm%0d_rx_sop", port);
      check_name[port * PORT_CHECKS + 4] = $sformatf("tm%0d_rx_sop_lane", port);
      check_name[port * PORT_CHECKS + 5] = $sformatf("tm%0d_rx_eop", port);
      check_name[port * PORT_CHECKS + 6] = $sformatf("tm%0d_rx_eop_lane", port);
      check_name[port * PORT_CHECKS + 7] = $sformatf("tm%0d_rx_err", port);
      check_name[port * PORT_CHECKS + 8] = $sformatf("tm%0d_rx_chan while tm%0d_rx_valid", port, port);
      check_name[port * PORT_CHECKS + 9] = $sformatf("tm%0d_rx_bytes while tm%0d_rx_valid", port, port);
      check_name[port * PORT_CHECKS + 10] = $sformatf("tm%0d_rx_data below tm%0d_rx_bytes while tm%0d_rx_valid", port, port, port);
      check_name[port * PORT_CHECKS + 11] = $sformatf("map%0d_tx_data while map%0d_tx_valid", port, port);
    end
    check_name[4 * PORT_CHECKS + 0] = "nb_out_valid";
    check_name[4 * PORT_CHECKS + 1] = "nb_out_data";
    check_name[4 * PORT_CHECKS + 2] = "scan_out";
    check_name[4 * PORT_CHECKS + 3] = "apb_pready";
    check_name[4 * PORT_CHECKS + 4] = "apb_pslverr";
    check_name[4 * PORT_CHECKS + 5] = "apb_prdata while apb_pready";
    for (int index = 0; index < CHECKS; index++) begin
      good_samples[index] = 0;
      bad_samples[index] = 0;
    end
  end

  // X or Z anywhere in the value makes its XOR reduction X
  task automatic sample(input int index, input logic [287:0] value);
    if ((^value) === 1'bx) begin
      if (bad_samples[index] == 0) begin
        first_bad_cycle[index] = core_cycle;
        if (rst_n) begin
          first_bad_phase[index] = $sformatf("edge %0d after the release", core_release_edges);
        end else begin
          first_bad_phase[index] = $sformatf("edge %0d of the reset", core_reset_edges);
        end
        first_bad_time[index] = $realtime;
        first_bad_value[index] = $sformatf("%0h", value);
      end
      bad_samples[index] = bad_samples[index] + 1;
    end else begin
      good_samples[index] = good_samples[index] + 1;
    end
  endtask

  function automatic logic [287:0] received_bytes(input logic [71:0] data, input logic [3:0] count);
    logic [71:0] mask;
    mask = '0;
    for (int lane = 0; lane < 9; lane++) begin
      if (lane < int'(count)) begin
        mask[71 - 8*lane -: 8] = 8'hFF;
      end
    end
    return 288'(data & mask);
  endfunction

  // CORE OUTPUTS
  // Sampled at the falling edge, half a cycle after the registers load, from edge 6 of the reset on.
  always @(negedge clk) begin
    if (core_reset_edges >= CORE_SETTLE_EDGES) begin
      for (int port = 0; port < 4; port++) begin
        sample(port * PORT_CHECKS + 0, 288'(map_tx_valid[port]));
        sample(port * PORT_CHECKS + 1, 288'(tm_tx_ready[port]));
        sample(port * PORT_CHECKS + 2, 288'(tm_rx_valid[port]));
        sample(port * PORT_CHECKS + 3, 288'(tm_rx_sop[port]));
        sample(port * PORT_CHECKS + 4, 288'(tm_rx_sop_lane[port]));
        sample(port * PORT_CHECKS + 5, 288'(tm_rx_eop[port]));
        sample(port * PORT_CHECKS + 6, 288'(tm_rx_eop_lane[port]));
        sample(port * PORT_CHECKS + 7, 288'(tm_rx_err[port]));
        if (tm_rx_valid[port] === 1'b1) begin
          sample(port * PORT_CHECKS + 8, 288'(tm_rx_chan[port]));
          sample(port * PORT_CHECKS + 9, 288'(tm_rx_bytes[port]));
          if ((^tm_rx_bytes[port]) !== 1'bx) begin
            sample(port * PORT_CHECKS + 10, received_bytes(tm_rx_data[port], tm_rx_bytes[port]));
          end
        end
        if (map_tx_valid[port] === 1'b1) begin
          sample(port * PORT_CHECKS + 11, 288'(map_tx_data[port]));
        end
      end
      sample(4 * PORT_CHECKS + 0, 288'(nb_out_valid));
      sample(4 * PORT_CHECKS + 1, nb_out_data);
      sample(4 * PORT_CHECKS + 2, 288'(scan_out));
    end
  end

  // RECEIVED FRAME ENDS
  int rx_good [4];
  int rx_bad [4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      rx_good[port] = 0;
      rx_bad[port] = 0;
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (tm_rx_valid[port] === 1'b1 && tm_rx_eop[port] === 1'b1) begin
        if (tm_rx_err[port] === 1'b0) begin
          rx_good[port] <= rx_good[port] + 1;
        end else begin
          rx_bad[port] <= rx_bad[port] + 1;
        end
      end
    end
  end

  // APB OUTPUTS
  always @(negedge pclk) begin
    if (apb_reset_edges >= APB_SETTLE_EDGES) begin
      sample(4 * PORT_CHECKS + 3, 288'(apb_pready));
      sample(4 * PORT_CHECKS + 4, 288'(apb_pslverr));
      if (apb_pready === 1'b1) begin
        sample(4 * PORT_CHECKS + 5, 288'(apb_prdata));
      end
    end
  end

  // RESULT
  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    wait (core_release_edges == IDLE_CYCLES + TRAFFIC_CYCLES);
    @(negedge clk);
    for (int index = 0; index < CHECKS; index++) begin
`ifdef GATE_NETLIST
      // In the netlists scan_out is the last register of each scan chain, a data register on
      // several chains, and not the RTL's constant 0, so its samples are reported and not judged.
      if (index == 4 * PORT_CHECKS + 2) begin
        $display("XCHECK SKIP %s unknown in %0d of %0d samples, the chain ends at gate level",
                 check_name[index], bad_samples[index], bad_samples[index] + good_samples[index]);
        continue;
      end
`endif
      if (bad_samples[index] != 0) begin
        failed++;
        $display("XCHECK FAIL %s unknown in %0d of %0d samples, first at %0.3f ns (clk edge %0d, %s) as %s",
                 check_name[index], bad_samples[index], bad_samples[index] + good_samples[index],
                 first_bad_time[index], first_bad_cycle[index], first_bad_phase[index], first_bad_value[index]);
      end else if (good_samples[index] == 0) begin
        failed++;
        $display("XCHECK FAIL %s never sampled", check_name[index]);
      end else begin
        passed++;
        $display("XCHECK PASS %s in %0d samples", check_name[index], good_samples[index]);
      end
    end
    $display("XCHECK clk edges in reset %0d, after release %0d", core_reset_edges, core_release_edges);
    for (int port = 0; port < 4; port++) begin
      $display("XCHECK port %0d frames offered %0d, received good %0d, received with error %0d",
               port, tm_frames[port], rx_good[port], rx_bad[port]);
    end
    $display("XCHECK DONE %0d passed %0d failed", passed, failed);
    $finish;
  end

endmodule
