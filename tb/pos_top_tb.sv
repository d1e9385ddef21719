// Self-checking top-level testbench of the four-port framer.
`timescale 1ns/1ps

module pos_top_tb;

  import pos_pkg::*;

  localparam int PORTS = 4;
  localparam int CHANS = 8;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_RX_RECORDS = 256;
  localparam int MAX_OBJECTS = MAX_FRAMES + MAX_RX_RECORDS;
  localparam int MAX_BYTES = 1 << 18;
  localparam int MAX_LINE = 4096;
  localparam int MAX_RX_WORDS = 2048;
  localparam int MAX_LISTED = 4096;
  localparam int MAX_SCRIPT = 512;
  localparam int HISTORY = 64;
  localparam int MAX_ORDINALS = 256;
  localparam int RX_FILE_PORT = 1;
  int            rx_file_port = -1;   // port fed from the model file, never looped back

  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_ERROR = 2;
  localparam int OP_READ = 3;
  localparam int OP_READ_ERROR = 4;
  localparam int OP_HOLD_SLOT0 = 5;
  localparam int OP_LOAD = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_READ_RANGE = 8;

  localparam int RX_GOOD = 0;          // delivered whole with a good FCS
  localparam int RX_BAD = 1;           // delivered whole with tm_rx_err
  localparam int RX_PREFIX = 2;        // short abort or runt: dropped, or delivered whole with tm_rx_err

  // CLOCKS AND RUN SELECTION
  real   period_ns = 7.2337;
  string test = "workload";
  logic  clk = 1'b0;
  logic  pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts out of phase so that its edges walk across the core clock.
  initial begin
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        map_tx_req [PORTS];
  logic [3:0]  map_tx_slot [PORTS];
  logic        map_tx_valid [PORTS];
  logic [71:0] map_tx_data [PORTS];
  logic        map_rx_valid [PORTS];
  logic [3:0]  map_rx_slot [PORTS];
  logic [71:0] map_rx_data [PORTS];
  logic        tm_tx_valid [PORTS];
  logic [71:0] tm_tx_data [PORTS];
  logic [3:0]  tm_tx_bytes [PORTS];
  logic        tm_tx_sop [PORTS];
  logic        tm_tx_eop [PORTS];
  logic [2:0]  tm_tx_chan [PORTS];
  logic [NUM_CHANNELS-1:0] tm_tx_ready [PORTS];
  logic        tm_rx_valid [PORTS];
  logic [2:0]  tm_rx_chan [PORTS];
  logic [71:0] tm_rx_data [PORTS];
  logic [3:0]  tm_rx_bytes [PORTS];
  logic        tm_rx_sop [PORTS];
  logic [3:0]  tm_rx_sop_lane [PORTS];
  logic        tm_rx_eop [PORTS];
  logic [3:0]  tm_rx_eop_lane [PORTS];
  logic        tm_rx_err [PORTS];
  logic         nb_in_valid = 1'b0;
  logic [287:0] nb_in_data = '0;
  logic         nb_out_valid;
  logic [287:0] nb_out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [17:0]  scan_out;

  pos_top dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_en           (1'b0),
    .scan_in           (18'd0),
    .scan_out          (scan_out),
    .map0_tx_req       (map_tx_req[0]),
    .map0_tx_slot      (map_tx_slot[0]),
    .map0_tx_valid     (map_tx_valid[0]),
    .map0_tx_data      (map_tx_data[0]),
    .map0_rx_valid     (map_rx_valid[0]),
    .map0_rx_slot      (map_rx_slot[0]),
    .map0_rx_data      (map_rx_data[0]),
    .tm0_tx_valid      (tm_tx_valid[0]),
    .tm0_tx_data       (tm_tx_data[0]),
    .tm0_tx_bytes      (tm_tx_bytes[0]),
    .tm0_tx_sop        (tm_tx_sop[0]),
    .tm0_tx_eop        (tm_tx_eop[0]),
    .tm0_tx_chan       (tm_tx_chan[0]),
    .tm0_tx_ready      (tm_tx_ready[0]),
    .tm0_rx_valid      (tm_rx_valid[0]),
    .tm0_rx_chan       (tm_rx_chan[0]),
    .tm0_rx_data       (tm_rx_data[0]),
    .tm0_rx_bytes      (tm_rx_bytes[0]),
    .tm0_rx_sop        (tm_rx_sop[0]),
    .tm0_rx_sop_lane   (tm_rx_sop_lane[0]),
    .tm0_rx_eop        (tm_rx_eop[0]),
    .tm0_rx_eop_lane   (tm_rx_eop_lane[0]),
    .tm0_rx_err        (tm_rx_err[0]),
    .map1_tx_req       (map_tx_req[1]),
    .map1_tx_slot      (map_tx_slot[1]),
    .map1_tx_valid     (map_tx_valid[1]),
    .map1_tx_data      (map_tx_data[1]),
    .map1_rx_valid     (map_rx_valid[1]),
    .map1_rx_slot      (map_rx_slot[1]),
    .map1_rx_data      (map_rx_data[1]),
    .tm1_tx_valid      (tm_tx_valid[1]),
    .tm1_tx_data       (tm_tx_data[1]),
    .tm1_tx_bytes      (tm_tx_bytes[1]),
    .tm1_tx_sop        (tm_tx_sop[1]),
    .tm1_tx_eop        (tm_tx_eop[1]),
    .tm1_tx_chan       (tm_tx_chan[1]),
    .tm1_tx_ready      (tm_tx_ready[1]),
    .tm1_rx_valid      (tm_rx_valid[1]),
    .tm1_rx_chan       (tm_rx_chan[1]),
    .tm1_rx_data       (tm_rx_data[1]),
    .tm1_rx_bytes      (tm_rx_bytes[1]),
    .tm1_rx_sop        (tm_rx_sop[1]),
    .tm1_rx_sop_lane   (tm_rx_sop_lane[1]),
    .tm1_rx_eop        (tm_rx_eop[1]),
    .tm1_rx_eop_lane   (tm_rx_eop_lane[1]),
    .tm1_rx_err        (tm_rx_err[1]),
    .map2_tx_req       (map_tx_req[2]),
    .map2_tx_slot      (map_tx_slot[2]),
    .map2_tx_valid     (map_tx_valid[2]),
    .map2_tx_data      (map_tx_data[2]),
    .map2_rx_valid     (map_rx_valid[2]),
    .map2_rx_slot      (map_rx_slot[2]),
    .map2_rx_data      (map_rx_data[2]),
    .tm2_tx_valid      (tm_tx_valid[2]),
    .tm2_tx_data       (tm_tx_data[2]),
    .tm2_tx_bytes      (tm_tx_bytes[2]),
    .tm2_tx_sop        (tm_tx_sop[2]),
    .tm2_tx_eop        (tm_tx_eop[2]),
    .tm2_tx_chan       (tm_tx_chan[2]),
    .tm2_tx_ready      (tm_tx_ready[2]),
    .tm2_rx_valid      (tm_rx_valid[2]),
    .tm2_rx_chan       (tm_rx_chan[2]),
    .tm2_rx_data       (tm_rx_data[2]),
    .tm2_rx_bytes      (tm_rx_bytes[2]),
    .tm2_rx_sop        (tm_rx_sop[2]),
    .tm2_rx_sop_lane   (tm_rx_sop_lane[2]),
    .tm2_rx_eop        (tm_rx_eop[2]),
    .tm2_rx_eop_lane   (tm_rx_eop_lane[2]),
    .tm2_rx_err        (tm_rx_err[2]),
    .map3_tx_req       (map_tx_req[3]),
    .map3_tx_slot      (map_tx_slot[3]),
    .map3_tx_valid     (map_tx_valid[3]),
    .map3_tx_data      (map_tx_data[3]),
    .map3_rx_valid     (map_rx_valid[3]),
    .map3_rx_slot      (map_rx_slot[3]),
    .map3_rx_data      (map_rx_data[3]),
    .tm3_tx_valid      (tm_tx_valid[3]),
    .tm3_tx_data       (tm_tx_data[3]),
    .tm3_tx_bytes      (tm_tx_bytes[3]),
    .tm3_tx_sop        (tm_tx_sop[3]),
    .tm3_tx_eop        (tm_tx_eop[3]),
    .tm3_tx_chan       (tm_tx_chan[3]),
    .tm3_tx_ready      (tm_tx_ready[3]),
    .tm3_rx_valid      (tm_rx_valid[3]),
    .tm3_rx_chan       (tm_rx_chan[3]),
    .tm3_rx_data       (tm_rx_data[3]),
    .tm3_rx_bytes      (tm_rx_bytes[3]),
    .tm3_rx_sop        (tm_rx_sop[3]),
    .tm3_rx_sop_lane   (tm_rx_sop_lane[3]),
    .tm3_rx_eop        (tm_rx_eop[3]),
    .tm3_rx_eop_lane   (tm_rx_eop_lane[3]),
    .tm3_rx_err        (tm_rx_err[3]),
    .nb_in_valid       (nb_in_valid),
    .nb_in_data        (nb_in_data),
    .nb_out_valid      (nb_out_valid),
    .nb_out_data       (nb_out_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // FAILURE AND WATCHDOG
  longint unsigned cycle = 0;
  int              notes = 0;
  bit              failed = 1'b0;

  // Only the first failure prints, so that it stays the last line of the run.
  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test, reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void say(input string text);
    if (!failed) $display("%s", text);
  endfunction

  initial begin
    real limit_us;
    string run;
    run = "";
    void'($value$plusargs("test=%s", run));
    limit_us = (run == "reset_apb") ? 1500.0 : 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  // MODEL FILES
  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;
  logic [31:0]  params [16];
  int           tx_latency_spec;
  int           nb_latency_spec;

  logic [159:0] frame_file [MAX_FRAMES];
  int           num_frames = 0;
  int           f_port [MAX_FRAMES];
  int           f_chan [MAX_FRAMES];
  int           f_len [MAX_FRAMES];
  int           f_flags [MAX_FRAMES];
  int           f_line_len [MAX_FRAMES];
  logic [31:0]  f_digest [MAX_FRAMES];
  bit           f_aborted [MAX_FRAMES];
  int           f_abort_len [MAX_FRAMES];
  int           f_pause_words [MAX_FRAMES];     // words sent back to back before the pause, 0 for none
  longint unsigned f_release_cycle [MAX_FRAMES]; // edge that took the eop or start-level word

  logic [159:0] rx_file [MAX_RX_RECORDS];
  int           num_rx_records = 0;
  logic [79:0]  rx_words [MAX_RX_WORDS];
  int           num_rx_words = 0;
  logic [7:0]   rx_listed [MAX_LISTED];   // payload bytes of kind 4, the seed giving the offset

  int           obj_off [MAX_OBJECTS];
  int           obj_len [MAX_OBJECTS];
  logic [7:0]   content [MAX_BYTES];
  int           content_top = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // Payload bytes from (kind, seed, length), as model/pos_model.py makes them, or listed for kind 4.
  function automatic void add_content(input int object, input int kind, input logic [31:0] seed, input int length,
                                      input bit with_fcs, input logic [31:0] fcs, input int keep);
    logic [31:0] state;
    logic [7:0]  value;
    int          total;
    state = seed;
    obj_off[object] = content_top;
    total = 0;
    for (int i = 0; i < length; i++) begin
      case (kind)
        1: value = FLAG;
        3: value = seed[7:0] + 8'(i);
        4: value = rx_listed[int'(seed) + i];
        default: begin
          state = xorshift(state);
          if (kind == 2 && state[1:0] == 2'd0) value = FLAG;
          else if (kind == 2 && state[1:0] == 2'd1) value = ESCAPE;
          else if (kind == 2) value = state[15:8];
          else value = state[7:0];
        end
      endcase
      content[content_top + total] = value;
      total++;
    end
    if (with_fcs) begin
      for (int i = 0; i < 4; i++) begin
        content[content_top + total] = fcs[8*i +: 8];
        total++;
      end
    end
    if (keep < total) total = keep;
    obj_len[object] = total;
    content_top += total;
    if (content_top >= MAX_BYTES - 4096) fail("content store full");
  endfunction

  task automatic load_params();
    $readmemh("tests/cases/params.hex", params);
    tx_latency_spec = int'(params[0]);
    nb_latency_spec = int'(params[1]);
    if (tx_latency_spec == 0 || params[7] != 32'(NUM_CHANNELS)) fail("tests/cases/params.hex unread or for another channel count");
  endtask

  task automatic load_frames(input string name);
    for (int i = 0; i < MAX_FRAMES; i++) frame_file[i] = '0;
    $readmemh({"tests/cases/", name}, frame_file);
    num_frames = 0;
    while (num_frames < MAX_FRAMES && frame_file[num_frames][135:120] != 16'd0) begin
      logic [159:0] r;
      r = frame_file[num_frames];
      f_port[num_frames] = int'(r[159:152]);
      f_chan[num_frames] = int'(r[151:144]);
      f_len[num_frames] = int'(r[135:120]);
      f_line_len[num_frames] = int'(r[55:40]);
      f_digest[num_frames] = r[39:8];
      f_flags[num_frames] = int'(r[7:0]);
      f_aborted[num_frames] = 1'b0;
      f_pause_words[num_frames] = 0;
      f_release_cycle[num_frames] = NEVER;
      add_content(num_frames, int'(r[143:136]), r[119:88], int'(r[135:120]), 1'b1, r[87:56], 1 << 20);
      num_frames++;
    end
    if (num_frames == 0) fail({"no frames in tests/cases/", name});
  endtask

  task automatic load_rx_file(input string prefix);
    for (int i = 0; i < MAX_RX_RECORDS; i++) rx_file[i] = '0;
    for (int i = 0; i < MAX_RX_WORDS; i++) rx_words[i] = '0;
    $readmemh({"tests/cases/", prefix, "_expect.hex"}, rx_file);
    $readmemh({"tests/cases/", prefix, "_words.hex"}, rx_words);
    num_rx_records = 0;
    while (num_rx_records < MAX_RX_RECORDS && rx_file[num_rx_records][47:32] != 16'd0) begin
      logic [159:0] r;
      r = rx_file[num_rx_records];
      add_content(MAX_FRAMES + num_rx_records, int'(r[143:136]), r[119:88], int'(r[135:120]), r[24], r[87:56],
                  int'(r[47:32]));
      num_rx_records++;
    end
    num_rx_words = 0;
    while (num_rx_words < MAX_RX_WORDS && rx_words[num_rx_words][76]) num_rx_words++;
    if (num_rx_records == 0 || num_rx_words == 0) fail({"receive case ", prefix, " unread"});
  endtask

  // Payload bytes that a receive case lists, read before its records.
  task automatic load_rx_listed(input string prefix);
    for (int i = 0; i < MAX_LISTED; i++) rx_listed[i] = '0;
    $readmemh({"tests/cases/", prefix, "_bytes.hex"}, rx_listed);
  endtask

  // CALENDAR SHADOWS
  logic [47:0] cal_reset;
  logic [47:0] tx_prog [PORTS];
  logic [47:0] rx_prog [PORTS];
  logic [47:0] tx_work [PORTS];
  logic [47:0] rx_work [PORTS];
  bit          tx_commit [PORTS];
  bit          rx_commit [PORTS];
  bit          tx_load_armed [PORTS];
  bit          rx_load_armed [PORTS];
  bit          hold_slot0 [PORTS];
  logic [31:0] threshold_shadow [PORTS];

  function automatic int start_level(input int p);
    int level;
    level = int'(threshold_shadow[p] & 32'hFF);
    if (level < 1) level = 1;
    if (level > int'(params[8]) - 1) level = int'(params[8]) - 1;
    return level;
  endfunction

  function automatic int cal_channel(input logic [47:0] cal, input logic [3:0] slot);
    return int'(cal[3*slot +: 3]);
  endfunction

  function automatic void calendars_reset();
    for (int s = 0; s < 16; s++) cal_reset[3*s +: 3] = 3'(s % NUM_CHANNELS);
    for (int p = 0; p < PORTS; p++) begin
      tx_prog[p] = cal_reset;
      rx_prog[p] = cal_reset;
      tx_work[p] = cal_reset;
      rx_work[p] = cal_reset;
      tx_commit[p] = 1'b0;
      rx_commit[p] = 1'b0;
      tx_load_armed[p] = 1'b0;
      rx_load_armed[p] = 1'b0;
      hold_slot0[p] = 1'b0;
      threshold_shadow[p] = params[5];
    end
  endfunction

  // EXPECTATION QUEUES
  typedef struct packed {
    logic [15:0] frame;
    logic [31:0] accepted;
    logic        certain;
    logic        must_abort;
  } tx_entry_t;

  typedef struct packed {
    logic [15:0] object;
    logic [1:0]  kind;
    logic        optional;
    logic [15:0] limit;
    logic [15:0] ordinal;
  } rx_entry_t;

  tx_entry_t tx_queue [PORTS][CHANS][$];
  rx_entry_t rx_queue [PORTS][CHANS][$];
  bit        disrupted [PORTS];

  function automatic void mark_uncertain(input int p, input bit rx_too);
    for (int c = 0; c < CHANS; c++) begin
      for (int i = 0; i < tx_queue[p][c].size(); i++) tx_queue[p][c][i].certain = 1'b0;
      if (rx_too) begin
        for (int i = 0; i < rx_queue[p][c].size(); i++) rx_queue[p][c][i].optional = 1'b1;
      end
    end
  endfunction

  // RESET TRACKING
  longint unsigned rst_fall_cycle = 0;
  longint unsigned rst_rise_cycle = 0;
  bit              rst_seen_low = 1'b0;
  bit              ready_checks = 1'b1;
  bit              judging = 1'b0;        // outputs are judged once the first reset has acted

  function automatic bit core_reset_zone(input int margin);
    return !rst_n || (cycle < rst_rise_cycle + longint'(margin));
  endfunction

  // Edges counted from edge 1 of the reset (fall) or of its release (rise), the first edge that
  // samples the new rst_n unless the synchronizer resolves late: ready is 0
  // from fall + 4 to rise + 3, map_tx_valid is 0 from fall + 5 until the word of the request
  // sampled at rise + 4, and tm_rx_valid is 0 from fall + 5 until the first used line word
  // (rise + 4) has passed the receive pipeline.
  function automatic bit blanked(input int first, input int last);
    if (rst_seen_low) return cycle >= rst_fall_cycle + longint'(first);
    return rst_rise_cycle > rst_fall_cycle && cycle >= rst_fall_cycle + longint'(first) && cycle <= rst_rise_cycle + longint'(last);
  endfunction

  // TRAFFIC MANAGER TRANSMIT
  int  tm_list [PORTS][CHANS][$];
  int  tm_pos [PORTS][CHANS];
  int  tm_word [PORTS][CHANS];
  bit  tm_released [PORTS][CHANS];
  int  tm_stall_cycles [PORTS][CHANS];
  longint unsigned tm_resume [PORTS][CHANS];
  int  tm_pause_cycles = 0;
  bit  tm_enable [PORTS];
  bit  tm_stop [PORTS];
  int  tm_rr [PORTS];
  bit  pres_valid [PORTS];
  int  pres_chan [PORTS];
  int  pres_frame [PORTS];
  int  pres_word [PORTS];
  int  accepted_words [PORTS];
  longint unsigned last_sop_cycle [PORTS];

  function automatic void tm_build();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANS; c++) begin
        tm_list[p][c].delete();
        tm_pos[p][c] = 0;
        tm_word[p][c] = 0;
        tm_released[p][c] = 1'b0;
        tm_stall_cycles[p][c] = 0;
        tm_resume[p][c] = 0;
      end
    end
    for (int f = 0; f < num_frames; f++) tm_list[f_port[f]][f_chan[f]].push_back(f);
  endfunction

  function automatic int tm_words(input int f);
    return (f_len[f] + 8) / 9;
  endfunction

  function automatic bit tm_idle(input int p);
    for (int c = 0; c < CHANS; c++) begin
      if (tm_word[p][c] != 0) return 1'b0;
      if (!tm_stop[p] && tm_pos[p][c] < tm_list[p][c].size()) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A channel can offer a word unless its frame is held back to force an underrun or is paused.
  function automatic bit tm_can_offer(input int p, input int c);
    int f;
    if (tm_pos[p][c] >= tm_list[p][c].size()) return 1'b0;
    if (tm_word[p][c] == 0 && tm_stop[p]) return 1'b0;
    f = tm_list[p][c][tm_pos[p][c]];
    if ((f_flags[f] & 1) != 0 && !tm_released[p][c] && tm_word[p][c] >= (f_flags[f] >> 4)) return 1'b0;
    if (f_pause_words[f] != 0 && tm_word[p][c] == f_pause_words[f] && cycle < tm_resume[p][c]) return 1'b0;
    if (c < NUM_CHANNELS && !tm_tx_ready[p][c]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void tm_next_frame(input int p, input int c);
    tm_word[p][c] = 0;
    tm_pos[p][c]++;
    tm_released[p][c] = 1'b0;
    tm_stall_cycles[p][c] = 0;
  endfunction

  function automatic void tm_edge(input int p);
    int c;
    int f;
    int w;
    int count;
    logic [71:0] data;

    // transfer at this edge
    if (pres_valid[p]) begin
      c = pres_chan[p];
      f = pres_frame[p];
      w = pres_word[p];
      if (c >= NUM_CHANNELS || tm_tx_ready[p][c]) begin
        if (c < NUM_CHANNELS) accepted_words[p]++;
        if (w == 0 && c < NUM_CHANNELS) begin
          tx_queue[p][c].push_back('{frame: 16'(f), accepted: 32'(cycle), certain: !disrupted[p],
                                     must_abort: (f_flags[f] & 1) != 0});
          last_sop_cycle[p] = cycle;
        end
        if (w + 1 == tm_words(f) || w + 1 == start_level(p)) f_release_cycle[f] = cycle;
        if (w + 1 == f_pause_words[f]) tm_resume[p][c] = cycle + longint'(tm_pause_cycles);
        tm_word[p][c] = w + 1;
        if (w + 1 == tm_words(f)) tm_next_frame(p, c);
      end
    end

    // starved frames: release once their abort has been seen
    for (int k = 0; k < CHANS; k++) begin
      if (tm_pos[p][k] < tm_list[p][k].size()) begin
        f = tm_list[p][k][tm_pos[p][k]];
        if ((f_flags[f] & 1) != 0 && !tm_released[p][k] && tm_word[p][k] >= (f_flags[f] >> 4)) begin
          tm_stall_cycles[p][k]++;
          if (tm_stall_cycles[p][k] > 3000) fail($sformatf("port %0d channel %0d: starved frame %0d never aborted", p, k, f));
          if (f_aborted[f]) begin
            tm_released[p][k] = 1'b1;
            if ((f_flags[f] & 2) != 0) tm_next_frame(p, k);
          end
        end
      end
    end

    // next word: the head of a paused frame back to back, else round robin over ready channels
    pres_valid[p] = 1'b0;
    if (tm_enable[p]) begin
      for (int k = 0; k < CHANS; k++) begin
        if (!pres_valid[p] && tm_word[p][k] != 0 && tm_can_offer(p, k)
            && tm_word[p][k] < f_pause_words[tm_list[p][k][tm_pos[p][k]]]) begin
          pres_valid[p] = 1'b1;
          pres_chan[p] = k;
          pres_frame[p] = tm_list[p][k][tm_pos[p][k]];
          pres_word[p] = tm_word[p][k];
        end
      end
      for (int i = 0; i < CHANS; i++) begin
        c = (tm_rr[p] + i) % CHANS;
        if (!pres_valid[p] && tm_can_offer(p, c)) begin
          pres_valid[p] = 1'b1;
          pres_chan[p] = c;
          pres_frame[p] = tm_list[p][c][tm_pos[p][c]];
          pres_word[p] = tm_word[p][c];
          tm_rr[p] = (c + 1) % CHANS;
        end
      end
    end
    if (pres_valid[p]) begin
      f = pres_frame[p];
      w = pres_word[p];
      count = f_len[f] - 9 * w;
      for (int lane = 0; lane < 9; lane++) begin
        if (lane < count) data[71 - 8*lane -: 8] = content[obj_off[f] + 9*w + lane];
        else data[71 - 8*lane -: 8] = lane[0] ? FLAG : ESCAPE;
      end
      tm_tx_valid[p] <= 1'b1;
      tm_tx_data[p] <= data;
      tm_tx_sop[p] <= (w == 0);
      tm_tx_eop[p] <= (count <= 9);
      tm_tx_chan[p] <= 3'(pres_chan[p]);
      if (count < 9) tm_tx_bytes[p] <= 4'(count);
      else if (count == 9) tm_tx_bytes[p] <= ($urandom_range(0, 3) == 0) ? 4'($urandom_range(10, 15)) : 4'd9;
      else tm_tx_bytes[p] <= 4'($urandom);
    end else begin
      tm_tx_valid[p] <= 1'b0;
      tm_tx_data[p] <= {$urandom, $urandom, 8'($urandom)};
      tm_tx_sop[p] <= 1'($urandom);
      tm_tx_eop[p] <= 1'($urandom);
      tm_tx_chan[p] <= 3'($urandom);
      tm_tx_bytes[p] <= 4'($urandom);
    end
  endfunction

  // MAPPER TRANSMIT AND THE LINE CHECKER
  localparam int MAP_IDLE = 0;
  localparam int MAP_PROBE = 1;
  localparam int MAP_STREAM = 2;

  int              map_mode = MAP_IDLE;
  int              map_slot_counter [PORTS];
  bit              hist_req [PORTS][HISTORY];
  logic [3:0]      hist_slot [PORTS][HISTORY];
  int              hist_chan [PORTS][HISTORY];
  int              tx_latency = 0;
  longint unsigned probe_cycle = 0;
  int              probe_seen [PORTS];
  logic [42:0]     tx_scrambler [PORTS][CHANS];
  bit              tx_hunt [PORTS][CHANS];
  longint unsigned tx_hunt_until [PORTS][CHANS];
  int              tx_hunt_bytes [PORTS][CHANS];
  bit              tx_escape [PORTS][CHANS];
  int              tx_count [PORTS][CHANS];
  logic [7:0]      tx_buffer [PORTS][CHANS][MAX_LINE];
  int              tx_ordinal [PORTS][CHANS];
  int              tx_frames_seen [PORTS];
  int              tx_aborts_seen [PORTS];
  int              tx_content_sent [PORTS];
  logic [7:0]      unescaped [MAX_LINE];
  longint unsigned tx_start_cycle [PORTS][CHANS];
  longint unsigned bist_stop_cycle = 0;   // every port had stopped reading by this cycle
  bit              start_checks = 1'b0;    // the start rule is judged while thresholds stay fixed

  // throughput window
  longint unsigned window_start = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned window_end = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned tx_window_bytes [PORTS];
  longint unsigned tx_window_idle [PORTS][CHANS];
  longint unsigned rx_window_bytes [PORTS];

  function automatic bit in_window(input longint unsigned at);
    return at >= window_start && at < window_end;
  endfunction

  function automatic logic [71:0] descramble(input logic [71:0] line, inout logic [42:0] state);
    logic [71:0] out;
    for (int i = 71; i >= 0; i--) begin
      out[i] = line[i] ^ state[42];
      state = {state[41:0], line[i]};
    end
    return out;
  endfunction

  function automatic string content_diff(input int object, input int length);
    int n;
    n = (length < obj_len[object]) ? length : obj_len[object];
    for (int i = 0; i < n; i++) begin
      if (unescaped[i] != content[obj_off[object] + i]) begin
        return $sformatf("byte %0d is %02h, expected %02h", i, unescaped[i], content[obj_off[object] + i]);
      end
    end
    return $sformatf("length %0d, expected %0d", length, obj_len[object]);
  endfunction

  function automatic bit content_match(input int object, input int length, input bit prefix);
    if (prefix ? (length > obj_len[object]) : (length != obj_len[object])) return 1'b0;
    for (int i = 0; i < length; i++) begin
      if (unescaped[i] != content[obj_off[object] + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string state_text(input bit aborted);
    if (aborted) return "aborted";
    return "closed";
  endfunction

  function automatic void tx_close(input int p, input int c, input bit aborted);
    int          n;
    bit          escape_pending;
    logic [31:0] digest;
    tx_entry_t   head;
    int          f;
    bit          matched;

    n = 0;
    escape_pending = 1'b0;
    digest = 32'hFFFFFFFF;
    for (int i = 0; i < tx_count[p][c]; i++) begin
      digest = crc_byte(digest, tx_buffer[p][c][i]);
      if (escape_pending) begin
        unescaped[n] = tx_buffer[p][c][i] ^ 8'h20;
        n++;
        escape_pending = 1'b0;
      end else if (tx_buffer[p][c][i] == ESCAPE) begin
        escape_pending = 1'b1;
      end else begin
        unescaped[n] = tx_buffer[p][c][i];
        n++;
      end
    end
    digest = ~crc_byte(digest, FLAG);

    matched = 1'b0;
    while (!matched) begin
      if (tx_queue[p][c].size() == 0) begin
        fail($sformatf("port %0d channel %0d: transmit line carries a %s frame of %0d bytes that no accepted packet explains",
                       p, c, state_text(aborted), n));
        return;
      end
      head = tx_queue[p][c][0];
      f = int'(head.frame);
      if (!aborted && tx_count[p][c] + 1 == f_line_len[f] && digest == f_digest[f] && content_match(f, n, 1'b0)) begin
        if (head.must_abort) fail($sformatf("port %0d channel %0d: starved frame %0d was sent whole, not aborted", p, c, f));
        matched = 1'b1;
        tx_frames_seen[p]++;
        tx_content_sent[p] += f_len[f];
        if (rx_source[p] == RX_SOURCE_LOOP) rx_queue[p][c].push_back('{object: 16'(f), kind: 2'((n >= 9) ? RX_GOOD : RX_PREFIX), optional: 1'b0,
                                   limit: 16'(n), ordinal: 16'(tx_ordinal[p][c])});
      end else if (aborted && n <= f_len[f] && content_match(f, n, 1'b1)) begin
        if (head.certain && !head.must_abort) fail($sformatf("port %0d channel %0d: frame %0d aborted after %0d bytes", p, c, f, n));
        matched = 1'b1;
        f_aborted[f] = 1'b1;
        f_abort_len[f] = n;
        tx_aborts_seen[p]++;
        tx_content_sent[p] += n;
        if (rx_source[p] == RX_SOURCE_LOOP) rx_queue[p][c].push_back('{object: 16'(f), kind: 2'((n >= 9) ? RX_BAD : RX_PREFIX),
                                   optional: 1'b0, limit: 16'(n), ordinal: 16'(tx_ordinal[p][c])});
      end else if (!head.certain) begin
        void'(tx_queue[p][c].pop_front());
        notes++;
      end else if (!aborted && content_match(f, n, 1'b0)) begin
        fail($sformatf("port %0d channel %0d: frame %0d has the right bytes but its line form differs: %0d line bytes, CRC-32 %08h, model %0d and %08h",
                       p, c, f, tx_count[p][c] + 1, digest, f_line_len[f], f_digest[f]));
        return;
      end else begin
        fail($sformatf("port %0d channel %0d: %s frame differs from frame %0d (%0d payload bytes): %s",
                       p, c, state_text(aborted), f, f_len[f], content_diff(f, n)));
        return;
      end
    end
    // A frame still waiting when its port stopped for BIST is lost, never sent after BIST.
    if (bist_stop_cycle != 0 && tx_start_cycle[p][c] >= bist_stop_cycle && longint'(head.accepted) < bist_stop_cycle) begin
      fail($sformatf("port %0d channel %0d: frame %0d, taken before BIST, starts on the line after the port had stopped",
                     p, c, f));
    end
    void'(tx_queue[p][c].pop_front());
    tx_ordinal[p][c]++;
  endfunction

  function automatic void tx_byte(input int p, input int c, input logic [7:0] value, input bit counted);
    // After a reset the descrambler needs 43 line bits before a flag can be trusted.
    if (tx_hunt[p][c]) begin
      if (cycle >= tx_hunt_until[p][c]) tx_hunt_bytes[p][c]++;
      if (value == FLAG && tx_hunt_bytes[p][c] > 6) tx_hunt[p][c] = 1'b0;
      return;
    end
    if (value == FLAG) begin
      if (tx_count[p][c] > 0 || tx_escape[p][c]) begin
        if (counted) tx_window_bytes[p]++;
        tx_close(p, c, tx_escape[p][c]);
      end else if (counted) begin
        tx_window_idle[p][c]++;
      end
      tx_count[p][c] = 0;
      tx_escape[p][c] = 1'b0;
      return;
    end
    if (counted) tx_window_bytes[p]++;
    if (tx_count[p][c] >= MAX_LINE) fail($sformatf("port %0d channel %0d: transmit frame longer than %0d line bytes", p, c, MAX_LINE));
    if (tx_count[p][c] == 0) begin
      tx_start_cycle[p][c] = cycle;
      if (start_checks && tx_queue[p][c].size() != 0 && tx_queue[p][c][0].certain
          && f_release_cycle[tx_queue[p][c][0].frame] == NEVER) begin
        fail($sformatf("port %0d channel %0d: frame %0d is on the line before its eop or its start level of %0d words was accepted",
                       p, c, tx_queue[p][c][0].frame, start_level(p)));
      end
    end
    tx_buffer[p][c][tx_count[p][c]] = value;
    tx_count[p][c]++;
    tx_escape[p][c] = tx_escape[p][c] ? 1'b0 : (value == ESCAPE);
  endfunction

  function automatic void tx_hunt_all(input int p, input longint unsigned resume_cycle);
    for (int c = 0; c < CHANS; c++) begin
      tx_hunt[p][c] = 1'b1;
      tx_hunt_until[p][c] = resume_cycle;
      tx_hunt_bytes[p][c] = 0;
      tx_count[p][c] = 0;
      tx_escape[p][c] = 1'b0;
    end
  endfunction

  function automatic void map_edge(input int p);
    int          index;
    int          c;
    logic [71:0] line;

    // request sampled at this edge
    index = int'(cycle % 64'(HISTORY));
    hist_req[p][index] = map_tx_req[p];
    hist_slot[p][index] = map_tx_slot[p];
    if (map_tx_req[p] && map_tx_slot[p] == 4'd0 && tx_load_armed[p]) begin
      tx_work[p] = tx_prog[p];
      tx_load_armed[p] = 1'b0;
      tx_commit[p] = 1'b0;
    end
    hist_chan[p][index] = cal_channel(tx_work[p], map_tx_slot[p]);

    // word sampled at this edge
    if (tx_latency == 0) begin
      if (map_tx_valid[p] === 1'b1) begin
        if (judging && (map_mode != MAP_PROBE || probe_seen[p] != 0) && !core_reset_zone(12)) fail($sformatf("port %0d: map_tx_valid without a request", p));
        probe_seen[p] = int'(cycle - probe_cycle);
      end
    end else if (cycle >= longint'(tx_latency)) begin
      index = int'((cycle - longint'(tx_latency)) % 64'(HISTORY));
      if (blanked(5, 4 + tx_latency - 1)) begin
        if (map_tx_valid[p] !== 1'b0) fail($sformatf("port %0d: map_tx_valid is %b around a core reset", p, map_tx_valid[p]));
      end else if (map_tx_valid[p] === 1'b1) begin
        if (!hist_req[p][index]) begin
          fail($sformatf("port %0d: map_tx_valid %0d edges after no request", p, tx_latency));
        end else begin
          c = hist_chan[p][index];
          if (c >= NUM_CHANNELS) begin
            if (map_tx_data[p] != {9{FLAG}}) begin
              fail($sformatf("port %0d slot %0d: unassigned slot carries %h, not flags", p, hist_slot[p][index], map_tx_data[p]));
            end
          end else begin
            line = descramble(map_tx_data[p], tx_scrambler[p][c]);
            for (int lane = 0; lane < 9; lane++) tx_byte(p, c, line[71 - 8*lane -: 8], in_window(cycle));
          end
        end
      end else if (hist_req[p][index]) begin
        fail($sformatf("port %0d: no map_tx_valid %0d edges after the request for slot %0d", p, tx_latency, hist_slot[p][index]));
      end else if (map_tx_valid[p] !== 1'b0) begin
        fail($sformatf("port %0d: map_tx_valid is %b", p, map_tx_valid[p]));
      end
    end

    // next request
    map_tx_slot[p] <= 4'(map_slot_counter[p]);
    if (map_mode == MAP_PROBE) begin
      map_tx_req[p] <= (cycle + 1 == probe_cycle);
      map_tx_slot[p] <= 4'd0;
    end else if (map_mode == MAP_STREAM) begin
      map_tx_req[p] <= !(hold_slot0[p] && map_slot_counter[p] == 0);
      map_slot_counter[p] = (map_slot_counter[p] + 1) % 16;
    end else begin
      map_tx_req[p] <= 1'b0;
    end
  endfunction

  // MAPPER RECEIVE: LOOPBACK OR MODEL FILE
  localparam int RX_SOURCE_OFF = 0;
  localparam int RX_SOURCE_LOOP = 1;
  localparam int RX_SOURCE_FILE = 2;

  int          rx_source [PORTS];
  int          rx_word_index [PORTS];
  bit          rx_gaps [PORTS];
  logic [3:0]  rx_last_slot [PORTS];
  logic [71:0] rx_last_data [PORTS];
  logic [71:0] rx_abort_word;
  logic [75:0] rx_extra [PORTS][$];   // slot and data of line words that the bench makes itself
  logic [42:0] rx_line_scrambler [PORTS][CHANS];
  bit          rx_line_hunt [PORTS][CHANS];
  bit          rx_line_open [PORTS][CHANS];
  int          rx_line_ordinal [PORTS][CHANS];
  longint unsigned rx_line_bytes [PORTS][CHANS];
  longint unsigned rx_window_frame [PORTS][CHANS][MAX_ORDINALS];

  // Frame bytes of the receive line, kept per frame so that the figure counts only good deliveries.
  function automatic void rx_line_word(input int p, input logic [3:0] slot, input logic [71:0] data, input longint unsigned at);
    int          c;
    logic [71:0] line;
    logic [7:0]  value;
    if (slot == 4'd0 && rx_load_armed[p]) begin
      rx_work[p] = rx_prog[p];
      rx_load_armed[p] = 1'b0;
      rx_commit[p] = 1'b0;
    end
    c = cal_channel(rx_work[p], slot);
    if (c >= NUM_CHANNELS) return;
    line = descramble(data, rx_line_scrambler[p][c]);
    for (int lane = 0; lane < 9; lane++) begin
      value = line[71 - 8*lane -: 8];
      if (rx_line_hunt[p][c]) begin
        if (value == FLAG) rx_line_hunt[p][c] = 1'b0;
      end else if (value != FLAG) begin
        rx_line_open[p][c] = 1'b1;
        if (in_window(at)) rx_line_bytes[p][c]++;
      end else if (rx_line_open[p][c]) begin
        if (in_window(at)) rx_line_bytes[p][c]++;
        if (rx_line_ordinal[p][c] < MAX_ORDINALS) rx_window_frame[p][c][rx_line_ordinal[p][c]] = rx_line_bytes[p][c];
        rx_line_ordinal[p][c]++;
        rx_line_bytes[p][c] = 0;
        rx_line_open[p][c] = 1'b0;
      end
    end
  endfunction

  function automatic void rx_feed_edge(input int p);
    int   index;
    bit   valid;
    logic [3:0] slot;
    logic [71:0] data;
    valid = 1'b0;
    slot = 4'($urandom);
    data = {$urandom, $urandom, 8'($urandom)};
    if (rx_extra[p].size() != 0) begin
      valid = 1'b1;
      {slot, data} = rx_extra[p].pop_front();
    end else if (rx_source[p] == RX_SOURCE_LOOP && tx_latency != 0 && cycle >= longint'(tx_latency)) begin
      index = int'((cycle - longint'(tx_latency)) % 64'(HISTORY));
      if (map_tx_valid[p] === 1'b1 && hist_req[p][index]) begin
        valid = 1'b1;
        slot = hist_slot[p][index];
        data = map_tx_data[p];
      end
    end else if (rx_source[p] == RX_SOURCE_FILE && rx_word_index[p] < num_rx_words) begin
      // A gap carries the previous word again, a word of aborts or random bits, and must be ignored.
      if (rx_gaps[p] && $urandom_range(0, 1) == 0) begin
        case ($urandom_range(0, 2))
          0: begin
            slot = rx_last_slot[p];
            data = rx_last_data[p];
          end
          1: data = rx_abort_word;
          default: ;
        endcase
      end else begin
        valid = 1'b1;
        slot = rx_words[rx_word_index[p]][75:72];
        data = rx_words[rx_word_index[p]][71:0];
        rx_last_slot[p] = slot;
        rx_last_data[p] = data;
        rx_word_index[p]++;
      end
    end
    if (valid) rx_line_word(p, slot, data, cycle + 1);
    map_rx_valid[p] <= valid;
    map_rx_slot[p] <= slot;
    map_rx_data[p] <= data;
  endfunction

  // TRAFFIC MANAGER RECEIVE
  bit   rx_open [PORTS][CHANS];
  int   rx_count [PORTS][CHANS];
  logic [7:0] rx_buffer [PORTS][CHANS][MAX_LINE];
  int   rx_good [PORTS];
  int   rx_bad [PORTS];
  longint unsigned rx_bytes_seen [PORTS];

  function automatic void rx_protocol(input int p, input string what);
    fail($sformatf("port %0d receive: %s", p, what));
  endfunction

  function automatic string kind_text(input int kind);
    if (kind == RX_GOOD) return "good";
    return "bad";
  endfunction

  function automatic void rx_frame_end(input int p, input int c, input bit error);
    rx_entry_t head;
    int        n;
    int        object;
    bit        matched;
    n = rx_count[p][c];
    for (int i = 0; i < n; i++) unescaped[i] = rx_buffer[p][c][i];
    rx_open[p][c] = 1'b0;
    matched = 1'b0;
    while (!matched) begin
      if (rx_queue[p][c].size() == 0) begin
        fail($sformatf("port %0d channel %0d: delivered frame of %0d bytes (err %0d) that the line never carried", p, c, n, error));
        return;
      end
      head = rx_queue[p][c][0];
      object = int'(head.object);
      case (int'(head.kind))
        RX_GOOD: matched = !error && content_match(object, n, 1'b0);
        RX_BAD: matched = error && n == int'(head.limit) && content_match(object, n, 1'b1);
        default: matched = error && n == int'(head.limit) && content_match(object, n, 1'b1);
      endcase
      if (matched) begin
        if (error) rx_bad[p]++;
        else rx_good[p]++;
        if (!error && object < MAX_FRAMES && head.ordinal < MAX_ORDINALS) begin
          rx_window_bytes[p] += rx_window_frame[p][c][head.ordinal];
        end
      end else if (head.optional || head.kind == 2'(RX_PREFIX)) begin
        void'(rx_queue[p][c].pop_front());
      end else begin
        fail($sformatf("port %0d channel %0d: delivered frame (err %0d) differs from the expected %s frame: %s", p, c, error,
                       kind_text(int'(head.kind)), content_diff(object, n)));
        return;
      end
    end
    void'(rx_queue[p][c].pop_front());
  endfunction

  function automatic void rx_append(input int p, input int c, input logic [71:0] data, input int first, input int last);
    for (int lane = first; lane <= last; lane++) begin
      if (rx_count[p][c] >= MAX_LINE) fail($sformatf("port %0d channel %0d: delivered frame too long", p, c));
      rx_buffer[p][c][rx_count[p][c]] = data[71 - 8*lane -: 8];
      rx_count[p][c]++;
    end
  endfunction

  function automatic void rx_edge(input int p);
    int   n;
    int   c;
    int   sop_lane;
    int   eop_lane;
    logic [71:0] data;
    if (!ready_checks || !judging) return;
    if (tm_rx_valid[p] !== 1'b1) begin
      if (tm_rx_valid[p] !== 1'b0 && cycle > 8) fail($sformatf("port %0d: tm_rx_valid is %b", p, tm_rx_valid[p]));
      if (tm_rx_valid[p] === 1'b0 && {tm_rx_sop[p], tm_rx_eop[p], tm_rx_err[p]} !== 3'b000 && !core_reset_zone(12)) begin
        fail($sformatf("port %0d: tm_rx_sop, eop or err set without tm_rx_valid", p));
      end
      return;
    end
    if (!tm_rx_eop[p] && tm_rx_err[p] !== 1'b0) fail($sformatf("port %0d: tm_rx_err on a word without eop", p));
    n = int'(tm_rx_bytes[p]);
    c = int'(tm_rx_chan[p]);
    data = tm_rx_data[p];
    sop_lane = int'(tm_rx_sop_lane[p]);
    eop_lane = int'(tm_rx_eop_lane[p]);
    rx_bytes_seen[p] += longint'(n);
    if (n < 1 || n > 9) begin
      rx_protocol(p, $sformatf("tm_rx_bytes is %0d", n));
      return;
    end
    if (c >= NUM_CHANNELS) begin
      rx_protocol(p, $sformatf("tm_rx_chan is %0d", c));
      return;
    end
    if ((tm_rx_sop[p] && sop_lane >= n) || (tm_rx_eop[p] && eop_lane >= n)) begin
      rx_protocol(p, $sformatf("channel %0d: lane past tm_rx_bytes %0d (sop %0d at %0d, eop %0d at %0d)",
                               c, n, tm_rx_sop[p], sop_lane, tm_rx_eop[p], eop_lane));
      return;
    end
    if (tm_rx_eop[p] && !(tm_rx_sop[p] && sop_lane <= eop_lane)) begin
      if (!rx_open[p][c]) begin
        rx_protocol(p, $sformatf("channel %0d: tm_rx_eop with no open frame", c));
        return;
      end
      if (tm_rx_sop[p] ? (sop_lane != eop_lane + 1) : (eop_lane != n - 1)) begin
        rx_protocol(p, $sformatf("channel %0d: bytes of %0d lanes do not fit eop lane %0d and sop %0d at lane %0d",
                                 c, n, eop_lane, tm_rx_sop[p], sop_lane));
        return;
      end
      rx_append(p, c, data, 0, eop_lane);
      rx_frame_end(p, c, tm_rx_err[p]);
      if (tm_rx_sop[p]) begin
        rx_open[p][c] = 1'b1;
        rx_count[p][c] = 0;
        rx_append(p, c, data, sop_lane, n - 1);
      end
    end else if (tm_rx_sop[p]) begin
      if (rx_open[p][c]) begin
        rx_protocol(p, $sformatf("channel %0d: tm_rx_sop while a frame is open", c));
        return;
      end
      if (sop_lane != 0 || (tm_rx_eop[p] && eop_lane != n - 1)) begin
        rx_protocol(p, $sformatf("channel %0d: a frame starts at lane %0d of a word with no other frame", c, sop_lane));
        return;
      end
      rx_open[p][c] = 1'b1;
      rx_count[p][c] = 0;
      rx_append(p, c, data, 0, n - 1);
      if (tm_rx_eop[p]) rx_frame_end(p, c, tm_rx_err[p]);
    end else begin
      if (!rx_open[p][c]) begin
        rx_protocol(p, $sformatf("channel %0d: word with no open frame", c));
        return;
      end
      rx_append(p, c, data, 0, n - 1);
    end
  endfunction

  // NEIGHBOR BUS
  localparam int NB_IDLE = 0;
  localparam int NB_PROBE = 1;
  localparam int NB_STREAM = 2;

  int              nb_mode = NB_IDLE;
  bit              nb_hist_valid [16];
  logic [287:0]    nb_hist_data [16];
  int              nb_latency = 0;
  longint unsigned nb_probe_cycle = 0;
  longint unsigned nb_stream_cycle = 0;
  longint unsigned nb_words = 0;
  logic [287:0]    nb_last_valid = '0;

  function automatic void nb_edge();
    int index;
    logic [287:0] data;
    if (nb_mode == NB_PROBE && nb_latency == 0 && nb_out_valid === 1'b1 && cycle > nb_probe_cycle) begin
      nb_latency = int'(cycle - nb_probe_cycle);
      if (nb_out_data != nb_hist_data[nb_probe_cycle % 16]) fail("neighbor bus probe word corrupted");
    end
    if (nb_mode == NB_STREAM && nb_latency != 0 && cycle == nb_stream_cycle + 15) nb_last_valid = nb_out_data;
    if (nb_mode == NB_STREAM && nb_latency != 0 && cycle >= nb_stream_cycle + 16) begin
      index = int'((cycle - longint'(nb_latency)) % 16);
      if (nb_out_valid !== nb_hist_valid[index]) fail($sformatf("nb_out_valid is %b, expected %b", nb_out_valid, nb_hist_valid[index]));
      if (nb_hist_valid[index] && nb_out_data !== nb_hist_data[index]) begin
        fail($sformatf("nb_out_data differs from the word launched %0d edges earlier", nb_latency));
      end
      // The data stages load at every edge of a core reset, so from edge 6 of the reset to edge 2
      // after it the word launched 3 edges earlier comes out, valid or not.
      if (blanked(6, 2) && nb_out_data !== nb_hist_data[index]) begin
        fail($sformatf("nb_out_data in a core reset differs from the word launched %0d edges earlier (valid %0d)", nb_latency, nb_hist_valid[index]));
      end
      if (core_reset_zone(8)) nb_last_valid = nb_out_data;
      else if (!nb_hist_valid[index] && nb_out_data !== nb_last_valid) fail("nb_out_data changed without nb_out_valid");
      if (nb_hist_valid[index]) nb_last_valid = nb_hist_data[index];
      nb_words++;
    end
    for (int i = 0; i < 9; i++) data[32*i +: 32] = $urandom;
    index = int'(cycle % 16);
    nb_hist_data[index] = data;
    if (nb_mode == NB_STREAM) nb_hist_valid[index] = (cycle % 3 != 0) ? ~nb_hist_valid[(cycle + 15) % 16] : 1'($urandom);
    else nb_hist_valid[index] = (nb_mode == NB_PROBE && cycle == nb_probe_cycle);
    nb_in_valid <= nb_hist_valid[index];
    nb_in_data <= data;
  endfunction

  // CLOCK EDGE
  bit              random_inputs = 1'b0;
  bit              bist_quiet_check = 1'b0;
  longint unsigned bist_ready_violation = 0;

  always @(posedge clk) begin
    if (!rst_n && !rst_seen_low) begin
      rst_seen_low = 1'b1;
      rst_fall_cycle = cycle;
    end
    if (rst_n && rst_seen_low) begin
      rst_seen_low = 1'b0;
      rst_rise_cycle = cycle;
    end
    if (random_inputs) begin
      for (int p = 0; p < PORTS; p++) begin
        map_tx_req[p] <= 1'($urandom);
        map_tx_slot[p] <= 4'($urandom);
        map_rx_valid[p] <= 1'($urandom);
        map_rx_slot[p] <= 4'($urandom);
        map_rx_data[p] <= {$urandom, $urandom, 8'($urandom)};
        tm_tx_valid[p] <= 1'($urandom);
        tm_tx_data[p] <= {$urandom, $urandom, 8'($urandom)};
        tm_tx_bytes[p] <= 4'($urandom);
        tm_tx_sop[p] <= 1'($urandom);
        tm_tx_eop[p] <= 1'($urandom);
        tm_tx_chan[p] <= 3'($urandom);
      end
      nb_in_valid <= 1'($urandom);
      cycle++;
    end else for (int p = 0; p < PORTS; p++) begin
      if (ready_checks && blanked(4, 3) && tm_tx_ready[p] !== '0) begin
        fail($sformatf("port %0d: tm_tx_ready is %b %0d edges after rst_n %s", p, tm_tx_ready[p],
                       rst_seen_low ? cycle - rst_fall_cycle : cycle - rst_rise_cycle, rst_seen_low ? "fell" : "rose"));
      end
      if (ready_checks && !rst_seen_low && rst_rise_cycle > rst_fall_cycle && cycle == rst_rise_cycle + 4
          && tm_tx_ready[p] !== '1) begin
        fail($sformatf("port %0d: tm_tx_ready is %b 4 edges after rst_n rose, expected all ones", p, tm_tx_ready[p]));
      end
      if (ready_checks && blanked(5, 11) && tm_rx_valid[p] !== 1'b0) begin
        fail($sformatf("port %0d: tm_rx_valid is %b %0d edges after rst_n %s", p, tm_rx_valid[p],
                       rst_seen_low ? cycle - rst_fall_cycle : cycle - rst_rise_cycle, rst_seen_low ? "fell" : "rose"));
      end
      if (bist_quiet_check && tm_tx_ready[p] != '0 && bist_ready_violation == 0) bist_ready_violation = cycle;
      tm_edge(p);
      map_edge(p);
      rx_feed_edge(p);
      rx_edge(p);
    end
    if (!random_inputs) begin
      nb_edge();
      cycle++;
    end
  end

  // APB MASTER
  logic [31:0] apb_data;
  bit          apb_error;
  bit          apb_aborted;
  int          apb_accesses = 0;
  real         presetn_rise_ns = 0.0;

  always @(posedge presetn) presetn_rise_ns = $realtime;

  // Worst-case wait states of an access that crosses to clk, by its register's row in the
  // interface's table. An address outside the map ends at once with PSLVERR and no wait states.
  function automatic int apb_worst_waits(input logic [15:0] address);
    if (address < 16'h1000) return 6;
    case ((address - 16'h1000) >> 8)
      0: return 7;
      1: return 7;
      2: return 8;
      default: return 9;
    endcase
  endfunction

  // Edges of pclk by which the bench's first sample of psel precedes the slave's, when the access starts while
  // the slave leaves its reset. The slave first samples psel at the third edge after presetn rises, or the
  // fourth when the rise came less than one clk period before the first, since its synchronizer may then
  // resolve late (Isotherm-POS interface, section APB).
  function automatic int apb_slave_lag(input real start_ns);
    int  edges;
    int  first;
    real edge1_ns;
    edges = int'($ceil((start_ns - presetn_rise_ns) / 20.0 - 0.0001));
    edge1_ns = start_ns - real'(edges - 1) * 20.0;
    first = (edge1_ns - presetn_rise_ns < period_ns) ? 4 : 3;
    return (edges >= first) ? 0 : first - edges;
  endfunction

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    int waits;
    int lag;
    apb_aborted = 1'b0;
    apb_error = 1'b0;
    apb_data = '0;
    @(posedge pclk);
    if (!presetn) begin
      apb_aborted = 1'b1;
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_aborted = 1'b1;
      return;
    end
    apb_penable <= 1'b1;
    lag = apb_slave_lag($realtime);
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_aborted = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 400) fail($sformatf("APB access to %04h got no PREADY", address));
    end

    // At most the worst case of the access's row in the interface's wait-state table (Isotherm-POS
    // interface, section APB): 6 for the top's registers, 7, 7, 8 and 9 for ports 0 to 3, counted from
    // the slave's first sample of psel. That worst case counts both synchronizers resolving late, and it
    // holds for an access that a core reset cuts.
    if (waits - lag > apb_worst_waits(address))
      fail($sformatf("APB access to %04h took %0d wait states after the slave took it, its row's worst case is %0d", address, waits - lag, apb_worst_waits(address)));
    apb_data = apb_prdata;
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 16'($urandom);
    apb_pwdata <= $urandom;
    apb_accesses++;
    if (apb_pslverr === 1'bx || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
      fail($sformatf("APB access to %04h returned unknown data or PSLVERR", address));
    end
    if (!write && apb_error && apb_data != 32'd0) fail($sformatf("APB read of %04h ended with PSLVERR and data %08h", address, apb_data));

    // calendar shadows follow the writes that the block took
    if (write && !apb_error && address >= 16'h1000 && address < 16'h1400) begin
      int p;
      p = int'(address[9:8]);
      case (address[7:0])
        8'h00: tx_prog[p][29:0] = wdata[29:0];
        8'h04: tx_prog[p][47:30] = wdata[17:0];
        8'h08: rx_prog[p][29:0] = wdata[29:0];
        8'h0C: rx_prog[p][47:30] = wdata[17:0];
        8'h10: begin
          tx_commit[p] |= wdata[0];
          rx_commit[p] |= wdata[1];
        end
        8'h14: threshold_shadow[p] = wdata & 32'hFF;
        default: ;
      endcase
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, input bit expect_error);
    apb_access(1'b1, address, wdata);
    if (apb_aborted) fail("APB write aborted");
    if (apb_error != expect_error) fail($sformatf("APB write of %08h to %04h: PSLVERR %0d, expected %0d", wdata, address, apb_error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected, input bit expect_error);
    apb_access(1'b0, address, 32'd0);
    if (apb_aborted) fail("APB read aborted");
    if (apb_error != expect_error) fail($sformatf("APB read of %04h: PSLVERR %0d, expected %0d", address, apb_error, expect_error));
    if (!expect_error && apb_data !== expected) fail($sformatf("APB read of %04h: %08h, expected %08h", address, apb_data, expected));
  endtask

  // An access that meets a reset may be refused, so retry until the block takes it.
  task automatic apb_retry(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    for (int i = 0; i < 40; i++) begin
      apb_access(write, address, wdata);
      if (!apb_aborted && !apb_error) return;
    end
    fail($sformatf("APB access to %04h refused for 40 attempts", address));
  endtask

  // LATE RESOLUTION OF THE SYNCHRONIZERS
  // +late_sync=MASK (hex) lets the first flop of each selected synchronizer keep its old value for one edge
  // whenever the rule of the Isotherm-POS interface, section APB, allows it: its input changed exactly once
  // since the flop's last edge, less than one clk period before this edge, and the flop was not held at its
  // last edge. The flops are reached through hierarchical names, which the netlists that the sign-off command
  // simulates do not have, so this part is compiled only with LATE_RESOLUTION defined.
`ifdef LATE_RESOLUTION
  localparam int SYNCS = 6;
  localparam string SYNC_NAMES [SYNCS] = '{"request", "acknowledge", "core reset into pclk",
                                          "APB reset into clk", "core reset into clk", "APB reset into pclk"};
  logic [SYNCS-1:0] late_mask = '0;
  logic [SYNCS-1:0] sync_input;
  logic [SYNCS-1:0] sync_input_before = '0;
  int               sync_changes [SYNCS];       // input changes since the flop's last edge
  real              sync_changed_at [SYNCS];
  bit               sync_held [SYNCS];
  int               late_count [SYNCS];

  assign sync_input = {dut.u_reset_sync_apb.raw_rst_n, dut.u_reset_sync_core.raw_rst_n,
                       dut.u_apb_cdc.u_apb_reset_clk.raw_rst_n, dut.u_apb_cdc.u_core_reset_pclk.raw_rst_n,
                       dut.u_apb_cdc.u_acknowledge_sync.d[0], dut.u_apb_cdc.u_request_sync.d[0]};

  always @(sync_input) begin
    for (int s = 0; s < SYNCS; s++) begin
      if (sync_input[s] !== sync_input_before[s]) begin
        sync_changes[s]++;
        sync_changed_at[s] = $realtime;
      end
    end
    sync_input_before = sync_input;
  end

  // Called at every edge of the flop's clock, before the flops load.
  function automatic bit late_edge(input int s, input logic first, input bit clearing);
    bit late;
    late = late_mask[s] && !clearing && !sync_held[s] && sync_changes[s] == 1 && sync_input[s] !== first
           && $realtime - sync_changed_at[s] < period_ns;
    sync_held[s] = late;
    sync_changes[s] = 0;
    if (late) late_count[s]++;
    return late;
  endfunction

  // Edge 1 of a core reset or of its release is the edge at which the first flop of the core reset's
  // synchronizer into clk takes the new value of rst_n (Isotherm-POS interface, section Resets). When that flop
  // resolves late, the edge that the clock edge block counted as edge 1 moves to the next one. This runs 1 ps
  // after the edge, once that block has counted the edge.
  int late_reset_falls = 0;
  int late_reset_rises = 0;

  function automatic void core_reset_late();
    if (rst_seen_low && rst_fall_cycle == cycle - 1) begin
      rst_fall_cycle = cycle;
      late_reset_falls++;
    end else if (!rst_seen_low && rst_rise_cycle == cycle - 1) begin
      rst_rise_cycle = cycle;
      late_reset_rises++;
    end else begin
      fail("the core reset's synchronizer into clk resolved late at an edge where rst_n had not changed");
    end
  endfunction

  // The flop loads at the edge as usual and is written back to its old value 1 ps later, before its next edge.
  // A force through the edge would not do, because after the release the simulator shows the value last
  // assigned to the flop, not the forced one.
`define LATE_SYNC(INDEX, CLOCK, FLOP, CLEARING) \
  always @(posedge CLOCK) begin \
    automatic logic old = FLOP; \
    if (late_edge(INDEX, old, CLEARING)) begin \
      #0.001; \
      FLOP = old; \
      if (INDEX == 4) core_reset_late(); \
    end \
  end

  `LATE_SYNC(0, clk, dut.u_apb_cdc.u_request_sync.stage1, !dut.u_apb_cdc.u_request_sync.rst_n)
  `LATE_SYNC(1, pclk, dut.u_apb_cdc.u_acknowledge_sync.stage1, !dut.u_apb_cdc.u_acknowledge_sync.rst_n)
  `LATE_SYNC(2, pclk, dut.u_apb_cdc.u_core_reset_pclk.stage1, 1'b0)
  `LATE_SYNC(3, clk, dut.u_apb_cdc.u_apb_reset_clk.stage1, 1'b0)
  `LATE_SYNC(4, clk, dut.u_reset_sync_core.stage1, 1'b0)
  `LATE_SYNC(5, pclk, dut.u_reset_sync_apb.stage1, 1'b0)
`undef LATE_SYNC

  initial void'($value$plusargs("late_sync=%h", late_mask));

  // A selected synchronizer that never resolved late leaves the run without its injection.
  task automatic late_summary();
    for (int s = 0; s < SYNCS; s++) begin
      if (late_mask[s]) begin
        say($sformatf("%0d late resolutions of the %s synchronizer", late_count[s], SYNC_NAMES[s]));
        if (late_count[s] == 0) fail($sformatf("the %s synchronizer never resolved late", SYNC_NAMES[s]));
      end
    end
    if (late_mask[4]) say($sformatf("edge 1 moved one edge later at %0d core reset assertions and %0d releases", late_reset_falls, late_reset_rises));
  endtask
`else
  initial if ($test$plusargs("late_sync")) fail("+late_sync needs the bench compiled with LATE_RESOLUTION");

  task automatic late_summary();
  endtask
`endif

  // SCRIPTS FROM THE MODEL
  logic [95:0] script [MAX_SCRIPT];

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Give the commit bit time to reach the partition, then let slot 0 through.
  task automatic load_at_slot0(input int p);
    wait_cycles(32);
    tx_load_armed[p] = tx_commit[p];
    rx_load_armed[p] = rx_commit[p] && rx_source[p] == RX_SOURCE_LOOP;
    if (rx_commit[p] && rx_source[p] != RX_SOURCE_LOOP) begin
      rx_work[p] = rx_prog[p];
      rx_commit[p] = 1'b0;
    end
    hold_slot0[p] = 1'b0;
    for (int k = 0; k < 200 && (tx_load_armed[p] || rx_load_armed[p]); k++) @(posedge clk);
    if (tx_load_armed[p] || rx_load_armed[p]) fail($sformatf("port %0d: no slot 0 after the commit", p));
    wait_cycles(8);
  endtask

  // Both directions of a port get one calendar.
  task automatic change_calendar(input int p, input logic [47:0] calendar);
    hold_slot0[p] = 1'b1;
    apb_write(16'h1000 + 16'(p * 256), {2'b00, calendar[29:0]}, 1'b0);
    apb_write(16'h1004 + 16'(p * 256), {14'd0, calendar[47:30]}, 1'b0);
    apb_write(16'h1008 + 16'(p * 256), {2'b00, calendar[29:0]}, 1'b0);
    apb_write(16'h100C + 16'(p * 256), {14'd0, calendar[47:30]}, 1'b0);
    apb_write(16'h1010 + 16'(p * 256), 32'd3, 1'b0);
    load_at_slot0(p);
  endtask

  task automatic run_script(input string name);
    int          op;
    int          p;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] expected;
    for (int i = 0; i < MAX_SCRIPT; i++) script[i] = {8'hFF, 88'd0};
    $readmemh({"tests/cases/", name}, script);
    for (int i = 0; i < MAX_SCRIPT; i++) begin
      op = int'(script[i][95:88]);
      p = int'(script[i][87:80]);
      address = script[i][79:64];
      wdata = script[i][63:32];
      expected = script[i][31:0];
      case (op)
        OP_END: return;
        OP_WRITE: apb_write(address, wdata, 1'b0);
        OP_WRITE_ERROR: apb_write(address, wdata, 1'b1);
        OP_READ: apb_read(address, expected, 1'b0);
        OP_READ_ERROR: apb_read(address, 32'd0, 1'b1);
        OP_READ_RANGE: begin
          apb_access(1'b0, address, 32'd0);
          if (apb_aborted || apb_error || apb_data < wdata || apb_data > expected) begin
            fail($sformatf("APB read of %04h: %0d (PSLVERR %0d), expected %0d to %0d", address, apb_data, apb_error, wdata, expected));
          end
        end
        OP_HOLD_SLOT0: hold_slot0[p] = 1'b1;
        OP_LOAD: load_at_slot0(p);
        OP_WAIT: wait_cycles(int'(wdata));
        default: fail($sformatf("%s: bad operation %0d at line %0d", name, op, i));
      endcase
    end
    fail($sformatf("%s has no end", name));
  endtask

  // RESETS
  task automatic core_reset_begin();
    for (int p = 0; p < PORTS; p++) begin
      disrupted[p] = 1'b1;
      mark_uncertain(p, 1'b1);
      tx_hunt_all(p, 64'hFFFF_FFFF_FFFF_FFFF);
    end
    rst_n <= 1'b0;
  endtask

  task automatic core_reset_end();
    rst_n <= 1'b1;
    @(posedge clk);
    for (int p = 0; p < PORTS; p++) begin
      tx_hunt_all(p, cycle + longint'(tx_latency) + 8);
      for (int c = 0; c < CHANS; c++) begin
        rx_open[p][c] = 1'b0;
        tx_scrambler[p][c] = '0;
        rx_line_hunt[p][c] = 1'b1;
      end
      disrupted[p] = 1'b0;
    end
    calendars_reset();
  endtask

  // Hold the core reset for a time in ns, at least the specified minimum.
  task automatic core_reset(input real length_ns);
    @(posedge clk);
    core_reset_begin();
    #(length_ns);
    @(posedge clk);
    core_reset_end();
  endtask

  // STARTUP
  task automatic probe_latencies();
    map_mode = MAP_IDLE;
    wait_cycles(16);
    for (int p = 0; p < PORTS; p++) probe_seen[p] = 0;
    probe_cycle = cycle + 4;
    map_mode = MAP_PROBE;
    wait_cycles(28);
    for (int p = 0; p < PORTS; p++) begin
      if (probe_seen[p] == 0) fail($sformatf("port %0d: no map_tx_valid within 24 edges of a request", p));
      if (probe_seen[p] != probe_seen[0]) fail("ports differ in transmit latency");
    end
    tx_latency = probe_seen[0];
    if (tx_latency != tx_latency_spec) fail($sformatf("transmit latency %0d edges, specified %0d", tx_latency, tx_latency_spec));
    for (int p = 0; p < PORTS; p++) begin
      map_slot_counter[p] = (4 * p) % 16;
      tx_hunt_all(p, 0);
    end
    map_mode = MAP_STREAM;

    nb_mode = NB_IDLE;
    wait_cycles(8);
    nb_probe_cycle = cycle + 1;
    nb_mode = NB_PROBE;
    wait_cycles(16);
    if (nb_latency != nb_latency_spec) fail($sformatf("neighbor bus latency %0d edges, specified %0d", nb_latency, nb_latency_spec));
    nb_stream_cycle = cycle;
    nb_mode = NB_STREAM;
  endtask

  // Gate-level runs start every variable without an initializer at random, so clear the bench's own state.
  function automatic void clear_bench_state();
    for (int p = 0; p < PORTS; p++) begin
      tm_rr[p] = 0;
      pres_valid[p] = 1'b0;
      accepted_words[p] = 0;
      last_sop_cycle[p] = 0;
      tx_frames_seen[p] = 0;
      tx_aborts_seen[p] = 0;
      tx_content_sent[p] = 0;
      tx_window_bytes[p] = 0;
      rx_window_bytes[p] = 0;
      rx_good[p] = 0;
      rx_bad[p] = 0;
      rx_bytes_seen[p] = 0;
      map_slot_counter[p] = 0;
      probe_seen[p] = 0;
      rx_word_index[p] = 0;
      rx_gaps[p] = 1'b0;
      rx_last_slot[p] = 4'd0;
      rx_last_data[p] = '0;
      for (int c = 0; c < CHANS; c++) begin
        tm_pos[p][c] = 0;
        tm_word[p][c] = 0;
        tm_released[p][c] = 1'b0;
        tm_stall_cycles[p][c] = 0;
        tx_ordinal[p][c] = 0;
        tx_window_idle[p][c] = 0;
        tx_hunt[p][c] = 1'b1;
        tx_hunt_until[p][c] = 0;
        tx_hunt_bytes[p][c] = 0;
        tx_escape[p][c] = 1'b0;
        tx_count[p][c] = 0;
        tx_start_cycle[p][c] = 0;
        rx_line_open[p][c] = 1'b0;
        rx_line_ordinal[p][c] = 0;
        rx_line_bytes[p][c] = 0;
        rx_open[p][c] = 1'b0;
        rx_count[p][c] = 0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        hist_req[p][i] = 1'b0;
        hist_slot[p][i] = 4'd0;
        hist_chan[p][i] = 0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      nb_hist_valid[i] = 1'b0;
      nb_hist_data[i] = '0;
    end
  endfunction

  function automatic logic [71:0] scramble(input logic [71:0] plain, inout logic [42:0] state);
    logic [71:0] line;
    for (int i = 71; i >= 0; i--) begin
      line[i] = plain[i] ^ state[42];
      state = {state[41:0], line[i]};
    end
    return line;
  endfunction

  function automatic logic [71:0] scramble_from_zero(input logic [71:0] plain);
    logic [42:0] state;
    state = '0;
    return scramble(plain, state);
  endfunction

  task automatic start(input bit random_start);
    clear_bench_state();
    rx_abort_word = scramble_from_zero(72'h7D7E7D7E7D7E7D7E7D);
    load_params();
    calendars_reset();
    for (int p = 0; p < PORTS; p++) begin
      map_tx_req[p] <= 1'b0;
      map_tx_slot[p] <= 4'd0;
      map_rx_valid[p] <= 1'b0;
      map_rx_slot[p] <= 4'd0;
      map_rx_data[p] <= '0;
      tm_tx_valid[p] <= 1'b0;
      tm_tx_data[p] <= '0;
      tm_tx_bytes[p] <= 4'd0;
      tm_tx_sop[p] <= 1'b0;
      tm_tx_eop[p] <= 1'b0;
      tm_tx_chan[p] <= 3'd0;
      tm_enable[p] = 1'b0;
      tm_stop[p] = 1'b0;
      rx_source[p] = (p == rx_file_port) ? RX_SOURCE_OFF : RX_SOURCE_LOOP;
      disrupted[p] = 1'b0;
      for (int c = 0; c < CHANS; c++) begin
        tx_scrambler[p][c] = '0;
        rx_line_scrambler[p][c] = '0;
        rx_line_hunt[p][c] = 1'b1;
      end
    end

    if (random_start) begin
      // Reach an arbitrary state first: both resets high and every input random.
      rst_n <= 1'b1;
      presetn <= 1'b1;
      ready_checks = 1'b0;
      random_inputs = 1'b1;
      for (int i = 0; i < 120; i++) begin
        @(posedge pclk);
        apb_psel <= 1'($urandom);
        apb_penable <= 1'($urandom);
        apb_pwrite <= 1'($urandom);
        apb_paddr <= 16'($urandom);
        apb_pwdata <= $urandom;
      end
      @(posedge clk);
      rst_n <= 1'b0;
      presetn <= 1'b0;
      random_inputs = 1'b0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      wait_cycles(8);
      ready_checks = 1'b1;
      #(real'(params[6]));
    end else begin
      #300.0;
    end
    @(posedge pclk);
    presetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(24);
    judging = 1'b1;
    apb_read(16'h0000, params[2], 1'b0);
    probe_latencies();
  endtask

  task automatic start_traffic(input string frames);
    load_frames(frames);
    tm_build();
    for (int p = 0; p < PORTS; p++) tm_enable[p] = 1'b1;
  endtask

  task automatic start_rx_file(input int p);
    for (int i = 0; i < num_rx_records; i++) begin
      int c;
      int verdict;
      c = int'(rx_file[i][151:144]);
      verdict = int'(rx_file[i][55:48]);
      rx_queue[p][c].push_back('{object: 16'(MAX_FRAMES + i),
                                 kind: 2'((verdict == 0) ? RX_GOOD : (verdict == 1 || (verdict == 2 && rx_file[i][47:32] >= 16'd9)) ? RX_BAD : RX_PREFIX),
                                 optional: 1'b0, limit: rx_file[i][47:32], ordinal: 16'hFFFF});
    end
    for (int c = 0; c < CHANS; c++) rx_line_hunt[p][c] = 1'b1;
    rx_word_index[p] = 0;
    rx_source[p] = RX_SOURCE_FILE;
  endtask

  // Stop new frames, then wait until every accepted frame has left both ways.
  task automatic drain(input int limit, input bit whole_lists);
    bit busy;
    for (int p = 0; p < PORTS; p++) tm_stop[p] = !whole_lists;
    for (int i = 0; i < limit; i++) begin
      wait_cycles(16);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (!tm_idle(p)) busy = 1'b1;
        for (int c = 0; c < CHANS; c++) begin
          for (int k = 0; k < tx_queue[p][c].size(); k++) if (tx_queue[p][c][k].certain) busy = 1'b1;
          for (int k = 0; k < rx_queue[p][c].size(); k++) if (!rx_queue[p][c][k].optional && rx_queue[p][c][k].kind != 2'(RX_PREFIX)) busy = 1'b1;
        end
      end
      for (int p = 0; p < PORTS; p++) if (rx_word_index[p] < num_rx_words && rx_source[p] == RX_SOURCE_FILE) busy = 1'b1;
      if (!busy) begin
        wait_cycles(64);
        return;
      end
    end
  endtask

  // Every channel that was given frames must have sent some, and a looped port must deliver them.
  task automatic final_checks();
    for (int p = 0; p < PORTS; p++) begin
      int given;
      given = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) if (tm_enable[p] && tm_list[p][c].size() != 0) given++;
      if (tx_frames_seen[p] < given) fail($sformatf("port %0d: only %0d frames reached the line", p, tx_frames_seen[p]));
      if (given != 0 && rx_source[p] == RX_SOURCE_LOOP && rx_good[p] == 0) fail($sformatf("port %0d: no frame delivered", p));
      if (rx_source[p] == RX_SOURCE_FILE && rx_good[p] == 0) fail($sformatf("port %0d: no frame of the receive file delivered", p));
      if (!tm_idle(p)) fail($sformatf("port %0d: the traffic manager still holds words", p));
      for (int c = 0; c < CHANS; c++) begin
        for (int k = 0; k < tx_queue[p][c].size(); k++) begin
          if (tx_queue[p][c][k].certain) begin
            fail($sformatf("port %0d channel %0d: accepted frame %0d never reached the line", p, c, tx_queue[p][c][k].frame));
          end
        end
        for (int k = 0; k < rx_queue[p][c].size(); k++) begin
          if (!rx_queue[p][c][k].optional && rx_queue[p][c][k].kind != 2'(RX_PREFIX)) begin
            fail($sformatf("port %0d channel %0d: frame %0d was never delivered", p, c, rx_queue[p][c][k].object));
          end
        end
        if (rx_open[p][c]) fail($sformatf("port %0d channel %0d: delivered frame never ended", p, c));
      end
      say($sformatf("port %0d: %0d frames and %0d aborts sent, %0d good and %0d bad frames delivered",
                    p, tx_frames_seen[p], tx_aborts_seen[p], rx_good[p], rx_bad[p]));
    end
    say($sformatf("%0d expected frames skipped after disruptions, %0d APB accesses, %0d neighbor words", notes, apb_accesses, nb_words));
  endtask

  task automatic read_counter(input int p, input int index, output logic [31:0] value);
    apb_access(1'b0, 16'h1000 + 16'(p * 256) + 16'h40 + 16'(4 * index), 32'd0);
    if (apb_aborted || apb_error) fail($sformatf("port %0d: counter %0d read refused", p, index));
    value = apb_data;
  endtask

  // BIST
  int bist_slot_channel = -1;   // channel of port 0 kept without slots until BIST runs

  task automatic bist(output logic [11:0] fail_bits);
    logic [31:0] status;
    longint unsigned running_seen;
    longint unsigned last_running_start;
    longint unsigned read_start;
    bit running;
    for (int p = 0; p < PORTS; p++) begin
      disrupted[p] = 1'b1;
      mark_uncertain(p, 1'b0);
    end
    apb_write(16'h0004, 32'd1, 1'b0);
    running = 1'b0;
    running_seen = 0;
    last_running_start = 0;
    for (int i = 0; i < 4000; i++) begin
      read_start = cycle;
      apb_access(1'b0, 16'h0008, 32'd0);
      if (apb_error) fail("BIST_STATUS read refused");
      status = apb_data;
      if (status[0]) begin
        if (!running) begin
          running = 1'b1;
          running_seen = cycle;
          wait_cycles(16);
          bist_ready_violation = 0;
          bist_quiet_check = 1'b1;
          if (rx_source[RX_FILE_PORT] == RX_SOURCE_OFF && num_rx_words != 0) start_rx_file(RX_FILE_PORT);
          if (bist_slot_channel >= 0) begin
            // Within 3R + 9 own slots the port is quiet, then the held channel gets every slot.
            wait_cycles(900);
            change_calendar(0, {16{3'(bist_slot_channel)}});
          end
        end
        last_running_start = read_start;
        if (i == 2) begin
          apb_write(16'h0004, 32'd1, 1'b0);
          apb_read(16'h0004, 32'd1, 1'b0);
        end
      end else if (status[1]) begin
        // bist_en was high for at least 2,573 cycles before done, and every port was quiet before it rose.
        bist_stop_cycle = cycle - 2400;
        break;
      end
    end
    bist_quiet_check = 1'b0;
    if (!running) fail("BIST_STATUS never showed BIST running");
    if (!status[1] || status[0]) fail($sformatf("BIST did not finish: BIST_STATUS %08h", status));
    if (bist_ready_violation != 0 && bist_ready_violation < last_running_start) begin
      fail($sformatf("tm_tx_ready high at cycle %0d while BIST ran", bist_ready_violation));
    end
    say($sformatf("BIST ran for about %0d cycles", cycle - running_seen));
    apb_read(16'h0004, 32'd0, 1'b0);
    fail_bits = status[27:16];
    for (int p = 0; p < PORTS; p++) disrupted[p] = 1'b0;
  endtask

  // RUNS
  task automatic run_workload();
    real gbps;
    real lowest;
    int  window;
    start(1'b0);
    start_traffic("workload_frames.hex");
    window = 2400;
    void'($value$plusargs("window=%d", window));
    window_start = cycle + 400;
    window_end = window_start + longint'(window);
    wait_cycles(400 + window);
    drain(200, 1'b0);
    final_checks();
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      gbps = real'(tx_window_bytes[p]) * 8.0 / (real'(window) * period_ns);
      say($sformatf("port %0d transmit %0.4f Gb/s, idle flags in the window by channel %0d %0d %0d %0d %0d %0d", p, gbps,
                    tx_window_idle[p][0], tx_window_idle[p][1], tx_window_idle[p][2], tx_window_idle[p][3], tx_window_idle[p][4],
                    tx_window_idle[p][5]));
      if (gbps < lowest) lowest = gbps;
      gbps = real'(rx_window_bytes[p]) * 8.0 / (real'(window) * period_ns);
      say($sformatf("port %0d receive %0.4f Gb/s", p, gbps));
      if (gbps < lowest) lowest = gbps;
    end
    say($sformatf("FIGURE port_gbps %0.4f", lowest));
    say($sformatf("FIGURE tx_latency_cycles %0d", tx_latency));
    say($sformatf("FIGURE nb_latency_cycles %0d", nb_latency));
  endtask

  task automatic run_lengths();
    start(1'b0);
    run_script("lengths_init.hex");
    start_traffic("lengths_frames.hex");
    wait_cycles(400);
    drain(300, 1'b1);
    final_checks();
    for (int p = 0; p < PORTS; p++) begin
      int expected;
      expected = 0;
      for (int f = 0; f < num_frames; f++) if (f_port[f] == p && f_chan[f] < NUM_CHANNELS) expected++;
      if (tx_frames_seen[p] != expected) fail($sformatf("port %0d: %0d frames sent, %0d accepted", p, tx_frames_seen[p], expected));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    start(1'b1);
    start_traffic("traffic_frames.hex");
    wait_cycles(200);
    for (int k = 0; k < 12; k++) begin
      // reset k edges after a frame start on port k mod 4
      longint unsigned seen;
      seen = last_sop_cycle[k % 4];
      for (int i = 0; i < 400 && last_sop_cycle[k % 4] == seen; i++) @(posedge clk);
      wait_cycles(k);
      if (k % 2 == 0) core_reset(real'(params[6]));
      else core_reset(real'(params[6]) + real'(k) * 37.0);
      if (k == 2 || k == 5) begin
        // access in the first APB cycle after the reset
        apb_access(1'b1, 16'h1014, 32'(20 + k));
        if (apb_aborted) fail("APB write aborted");
        value = apb_error ? 32'd16 : 32'(20 + k);
        apb_retry(1'b0, 16'h1014, 32'd0);
        if (apb_data != value) fail($sformatf("TX_THRESHOLD after a write at reset end: %0d, expected %0d", apb_data, value));
        apb_retry(1'b1, 16'h1014, 32'd16);
      end
      wait_cycles(150 + 13 * k);
    end
    wait_cycles(200);
    drain(300, 1'b0);
    final_checks();
  endtask

  // One APB write meets a reset at a given offset after an odd or even number of accesses.
  logic [31:0] scratch_threshold [PORTS];
  logic [31:0] scratch_cal0 [PORTS];

  task automatic reset_apb_case(input int kind, input int prior, input real offset_ns, input int p);
    logic [15:0] victim;
    logic [15:0] other;
    logic [31:0] previous;
    logic [31:0] value;
    bit          core;
    bit          apb;
    bit          victim_done;
    bit          victim_error;
    real         length_ns;
    core = (kind != 0);
    apb = (kind != 2);
    victim = 16'h1014 + 16'(p * 256);
    other = 16'h1000 + 16'(((p + 1) % PORTS) * 256);
    for (int i = 0; i < prior; i++) begin
      value = 32'($urandom_range(1, 255));
      apb_retry(1'b1, victim, value);
      scratch_threshold[p] = value;
      value = {2'b00, 30'($urandom)};
      apb_retry(1'b1, other, value);
      scratch_cal0[(p + 1) % PORTS] = value;
      if (i == prior - 1) apb_retry(1'b0, other, 32'd0);
    end
    previous = scratch_threshold[p];
    value = (previous + 32'd77) & 32'hFF;
    length_ns = real'(params[6]) + ((prior == 1) ? 0.0 : 21.0);
    victim_done = 1'b0;
    victim_error = 1'b0;
    @(posedge pclk);
    fork
      begin
        apb_access(1'b1, victim, value);
        victim_done = !apb_aborted;
        victim_error = apb_error;
      end
      begin
        #(offset_ns);
        if (core) begin
          for (int q = 0; q < PORTS; q++) begin
            disrupted[q] = 1'b1;
            mark_uncertain(q, 1'b1);
            tx_hunt_all(q, 64'hFFFF_FFFF_FFFF_FFFF);
          end
          rst_n <= 1'b0;
        end
        if (apb) presetn <= 1'b0;
        #(length_ns);
        if (apb) presetn <= 1'b1;
        if (core) begin
          @(posedge clk);
`ifdef LATE_RESOLUTION
          // With the core reset's synchronizer into clk selected, rst_n rises half a clk period after the edge,
          // so that its release can resolve late as well.
          if (late_mask[4]) #(period_ns / 2.0);
`endif
          core_reset_end();
        end
      end
    join
    wait_cycles(2);

    // Accesses start in the first APB cycle after the reset.
    apb_retry(1'b0, victim, 32'd0);
    if (core) begin
      if (apb_data != params[5]) fail($sformatf("case %0d/%0d/%0.1f: %04h reads %0d after a core reset", kind, prior, offset_ns, victim, apb_data));
      scratch_threshold[p] = params[5];
      for (int q = 0; q < PORTS; q++) scratch_cal0[q] = {2'b00, cal_reset[29:0]};
    end else begin
      if (apb_data != previous && apb_data != value) begin
        fail($sformatf("case %0d/%0d/%0.1f: %04h reads %0d, expected %0d or the written %0d", kind, prior, offset_ns, victim, apb_data, previous, value));
      end
      if (victim_done && !victim_error && apb_data != value) fail("a completed write was lost");
      scratch_threshold[p] = apb_data;
    end
    apb_retry(1'b0, other, 32'd0);
    if (apb_data != scratch_cal0[(p + 1) % PORTS]) fail($sformatf("case %0d/%0d/%0.1f: %04h changed to %08h", kind, prior, offset_ns, other, apb_data));
    value = 32'($urandom_range(1, 255));
    apb_retry(1'b1, victim, value);
    wait_cycles(40);
    apb_retry(1'b0, victim, 32'd0);
    if (apb_data != value) fail($sformatf("case %0d/%0d/%0.1f: write after reset reads back %0d, expected %0d", kind, prior, offset_ns, apb_data, value));
    scratch_threshold[p] = value;
  endtask

  // APB reset alone after a completed commit write. The core clears CAL_COMMIT when the bank
  // loads, so a replay of that write shows as a commit still pending while slot 0 is withheld.
  task automatic presetn_pulse();
    @(posedge pclk);
    presetn <= 1'b0;
    #(real'(params[6]));
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  task automatic check_writable(input string where);
    logic [31:0] expected;
    apb_retry(1'b0, 16'h0004, 32'd0);
    if (apb_data != 32'd0) fail($sformatf("BIST_CTRL reads %08h %s", apb_data, where));
    for (int p = 0; p < PORTS; p++) begin
      for (int offset = 0; offset <= 'h14; offset += 4) begin
        case (offset)
          'h00: expected = {2'b00, tx_prog[p][29:0]};
          'h04: expected = {14'd0, tx_prog[p][47:30]};
          'h08: expected = {2'b00, rx_prog[p][29:0]};
          'h0C: expected = {14'd0, rx_prog[p][47:30]};
          'h10: expected = {30'd0, rx_commit[p], tx_commit[p]};
          default: expected = threshold_shadow[p];
        endcase
        apb_retry(1'b0, 16'h1000 + 16'(p * 256 + offset), 32'd0);
        if (apb_data != expected) fail($sformatf("%04h reads %08h %s, expected %08h", 16'h1000 + 16'(p * 256 + offset), apb_data, where, expected));
      end
    end
  endtask

  task automatic replay_case(input int p, input int reads_before);
    logic [15:0] commit_address;
    commit_address = 16'h1010 + 16'(p * 256);
    presetn_pulse();
    for (int i = 0; i < reads_before; i++) apb_read(16'h0000, params[2], 1'b0);
    hold_slot0[p] = 1'b1;
    apb_write(commit_address, 32'd3, 1'b0);

    // Let exactly one slot 0 through, as for a calendar change.
    wait_cycles(32);
    tx_load_armed[p] = tx_commit[p];
    rx_load_armed[p] = rx_commit[p] && rx_source[p] == RX_SOURCE_LOOP;
    hold_slot0[p] = 1'b0;
    for (int k = 0; k < 200 && (tx_load_armed[p] || rx_load_armed[p]); k++) begin
      @(posedge clk);
      if (!tx_load_armed[p]) hold_slot0[p] = 1'b1;
    end
    if (tx_load_armed[p] || rx_load_armed[p]) fail($sformatf("port %0d: no slot 0 after the commit", p));
    hold_slot0[p] = 1'b1;
    wait_cycles(8);

    presetn_pulse();
    apb_retry(1'b0, commit_address, 32'd0);
    if (apb_data != 32'd0) fail($sformatf("port %0d: CAL_COMMIT reads %0d after an APB reset alone, so the commit write was performed again", p, apb_data));
    check_writable($sformatf("after an APB reset alone (case %0d/%0d)", p, reads_before));
    hold_slot0[p] = 1'b0;
    wait_cycles(32);
  endtask

  task automatic run_reset_apb();
    longint unsigned begin_cycle;
    real duration_ns;
    real step;
    int  cases;
    start(1'b0);
    start_traffic("traffic_frames.hex");
    for (int p = 0; p < PORTS; p++) begin
      scratch_threshold[p] = params[5];
      scratch_cal0[p] = {2'b00, cal_reset[29:0]};
    end
    for (int p = 0; p < PORTS; p++) replay_case(p, p % 2);
    begin_cycle = cycle;
    apb_write(16'h1014, params[5], 1'b0);
    duration_ns = real'(cycle - begin_cycle) * period_ns;
    say($sformatf("an APB write takes about %0.1f ns", duration_ns));
    step = 5.0;
    void'($value$plusargs("apb_step_ns=%f", step));
    cases = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int prior = 1; prior <= 2; prior++) begin
        for (int i = 0; real'(i) * step < duration_ns + 20.0; i++) begin
          reset_apb_case(kind, prior, real'(i) * step, cases % PORTS);
          cases++;
        end
      end
    end
    say($sformatf("%0d reset cases over APB transfers", cases));
    wait_cycles(100);
    drain(300, 1'b0);
    final_checks();
  endtask

  task automatic run_calendar();
    start(1'b0);
    start_traffic("traffic_frames.hex");
    wait_cycles(200);
    run_script("calendar_main.hex");
    drain(300, 1'b0);
    final_checks();
  endtask

  task automatic check_counters_against_line(input int p, input int starved);
    logic [31:0] value;
    read_counter(p, 0, value);
    if (value != 32'(tx_frames_seen[p])) fail($sformatf("port %0d TX_FRAMES %0d, line shows %0d", p, value, tx_frames_seen[p]));
    read_counter(p, 1, value);
    if (value != 32'(tx_content_sent[p])) fail($sformatf("port %0d TX_BYTES %0d, line shows %0d", p, value, tx_content_sent[p]));
    read_counter(p, 2, value);
    if (value != 32'(starved) || tx_aborts_seen[p] != starved) begin
      fail($sformatf("port %0d TX_ABORTS %0d, line shows %0d, starved %0d", p, value, tx_aborts_seen[p], starved));
    end
    read_counter(p, 3, value);
    if (value != 32'(rx_good[p])) fail($sformatf("port %0d RX_FRAMES %0d, delivered %0d", p, value, rx_good[p]));
    read_counter(p, 4, value);
    if (value != 32'(rx_bytes_seen[p])) fail($sformatf("port %0d RX_BYTES %0d, delivered %0d", p, value, rx_bytes_seen[p]));
    read_counter(p, 5, value);
    if (value != 32'(starved)) fail($sformatf("port %0d RX_ABORTS %0d, expected %0d", p, value, starved));
  endtask

  // Frames that are not starved send their first words back to back, up to three and below
  // both the start level and their eop, then pause long enough for the line to empty. A frame
  // released too early, after an abort on its channel too, underruns in the pause.
  task automatic run_underrun();
    start(1'b0);
    run_script("underrun_init.hex");
    for (int p = 2; p < PORTS; p++) apb_write(16'h1014 + 16'(p * 256), 32'd4, 1'b0);
    wait_cycles(16);
    start_traffic("underrun_frames.hex");

    // Ports 2 and 3 starve the first frame of seven words or more on each channel that has a
    // frame after it, abandoning the rest on channel 1 and sending it on the others.
    for (int p = 2; p < PORTS; p++) begin
      int pairs;
      pairs = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int i = 0; i + 1 < tm_list[p][c].size(); i++) begin
          int f;
          f = tm_list[p][c][i];
          if (tm_words(f) > 6) begin
            f_flags[f] = 1 | (6 << 4) | ((c == 1) ? 2 : 0);
            if (tm_words(tm_list[p][c][i + 1]) > 1) pairs++;
            break;
          end
        end
      end
      if (pairs == 0) fail($sformatf("port %0d: no starved frame is followed by a paused one", p));
    end

    for (int f = 0; f < num_frames; f++) begin
      int head;
      head = tm_words(f) - 1;
      if (head > start_level(f_port[f]) - 1) head = start_level(f_port[f]) - 1;
      if (head > 3) head = 3;
      if ((f_flags[f] & 1) == 0) f_pause_words[f] = head;
    end
    tm_pause_cycles = 120;
    start_checks = 1'b1;
    wait_cycles(600);
    drain(300, 1'b1);
    final_checks();
    for (int p = 0; p < PORTS; p++) begin
      int starved;
      starved = 0;
      for (int f = 0; f < num_frames; f++) begin
        if (f_port[f] == p && (f_flags[f] & 1) != 0) begin
          starved++;
          if (!f_aborted[f]) fail($sformatf("port %0d: starved frame %0d not aborted", p, f));
        end
      end
      check_counters_against_line(p, starved);
    end
  endtask

  // One-byte runts between flags, so that one line word ends five runts (the first closes a frame
  // opened in the word before) and a later word ends four. Only RX_RUNTS may move, by nine.
  task automatic check_runt_burst();
    logic [71:0] plain [5];
    logic [42:0] state [CHANS];
    logic [31:0] earlier [PORTS][8];
    logic [31:0] value;
    logic [71:0] word;
    int          target;
    int          c;
    int          next;
    plain[0] = 72'h7E7E7E7E7E7E7E7E55;
    plain[1] = 72'h7E117E227E337E447E;
    plain[2] = {9{FLAG}};
    plain[3] = 72'h7E667E777E087E197E;
    plain[4] = {9{FLAG}};
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 8; index++) read_counter(p, index, earlier[p][index]);
    end

    // Whole calendar rounds of idle flags, with the runt words in the slots of one channel per port
    for (int p = 0; p < PORTS; p++) begin
      target = cal_channel(rx_work[p], 4'(p));
      for (int k = 0; k < CHANS; k++) state[k] = rx_line_scrambler[p][k];
      next = 0;
      for (int round = 0; round < 6; round++) begin
        for (int slot = 0; slot < 16; slot++) begin
          c = cal_channel(rx_work[p], 4'(slot));
          if (c >= NUM_CHANNELS) begin
            word = {$urandom, $urandom, 8'($urandom)};
          end else if (c == target && next < 5) begin
            word = scramble(plain[next], state[c]);
            next++;
          end else begin
            word = scramble({9{FLAG}}, state[c]);
          end
          rx_extra[p].push_back({4'(slot), word});
        end
      end
      if (next < 5) fail($sformatf("port %0d: channel %0d has too few receive slots for the runt words", p, target));
    end
    for (int i = 0; i < 200 && rx_extra[0].size() + rx_extra[1].size() + rx_extra[2].size() + rx_extra[3].size() != 0; i++) begin
      @(posedge clk);
    end
    wait_cycles(64);

    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 8; index++) begin
        read_counter(p, index, value);
        if (index == 7 && value != earlier[p][index] + 32'd9) begin
          fail($sformatf("port %0d RX_RUNTS went from %0d to %0d after nine one-byte runts, four and five in one word",
                         p, earlier[p][index], value));
        end
        if (index != 7 && value != earlier[p][index]) fail($sformatf("port %0d counter %0d changed from %0d to %0d over runts alone", p, index, earlier[p][index], value));
      end
    end
  endtask

  // Frames that send 0x5D as 0x7D 0x7D, inside a frame, before its closing flag and across two
  // line words, on every port after one more core reset. The escaped byte is data even when it is
  // 0x7D (RFC 1662, section 4.2), so every frame must arrive whole with no error and count as good.
  task automatic check_escaped_escapes();
    for (int p = 0; p < PORTS; p++) rx_source[p] = RX_SOURCE_OFF;
    core_reset(real'(params[6]));
    wait_cycles(24);
    load_rx_listed("rx_escapes");
    load_rx_file("rx_escapes");
    for (int p = 0; p < PORTS; p++) begin
      rx_bytes_seen[p] = 0;
      rx_gaps[p] = 1'b0;
      start_rx_file(p);
    end
    drain(300, 1'b1);
    final_checks();
    run_script("counters_escapes.hex");
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      read_counter(p, 4, value);
      if (value != 32'(rx_bytes_seen[p])) fail($sformatf("port %0d RX_BYTES %0d after the escaped escapes, delivered %0d", p, value, rx_bytes_seen[p]));
    end
  endtask

  task automatic run_counters();
    rx_file_port = RX_FILE_PORT;
    start(1'b0);
    run_script("counters_init.hex");
    load_rx_file("rx_runts");
    start_traffic("counters_frames.hex");
    start_rx_file(RX_FILE_PORT);
    wait_cycles(300);
    drain(300, 1'b1);
    final_checks();
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      read_counter(p, 4, value);
      if (value != 32'(rx_bytes_seen[p])) fail($sformatf("port %0d RX_BYTES %0d, delivered %0d", p, value, rx_bytes_seen[p]));
    end
    run_script("counters_final.hex");

    // An idle port's counters hold still, at whatever clock phase they are read.
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 8; index++) begin
        logic [31:0] first;
        logic [31:0] value;
        read_counter(p, index, first);
        for (int k = 1; k <= 3; k++) begin
          wait_cycles(k);
          read_counter(p, index, value);
          if (value != first) fail($sformatf("port %0d counter %0d reads %0d, then %0d while idle", p, index, first, value));
        end
      end
    end

    // Every receive line idles through the reset, so the file below starts from a zero descrambler state.
    for (int p = 0; p < PORTS; p++) rx_source[p] = RX_SOURCE_OFF;
    core_reset(real'(params[6]));
    wait_cycles(24);
    run_script("counters_reset.hex");

    // The receive file on every port with gaps, then the receive counters again
    for (int p = 0; p < PORTS; p++) begin
      rx_bytes_seen[p] = 0;
      rx_gaps[p] = 1'b1;
      start_rx_file(p);
    end
    drain(300, 1'b1);
    final_checks();
    run_script("counters_gaps.hex");
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      read_counter(p, 4, value);
      if (value != 32'(rx_bytes_seen[p])) fail($sformatf("port %0d RX_BYTES %0d after the gapped file, delivered %0d", p, value, rx_bytes_seen[p]));
    end
    check_runt_burst();
    check_escaped_escapes();
  endtask

  task automatic run_long_frames();
    start(1'b0);
    run_script("long_init.hex");
    start_traffic("long_frames.hex");
    wait_cycles(400);
    drain(400, 1'b1);
    final_checks();
    for (int p = 0; p < PORTS; p++) begin
      int expected;
      expected = 0;
      for (int f = 0; f < num_frames; f++) if (f_port[f] == p) expected++;
      if (tx_frames_seen[p] != expected || rx_good[p] != expected) fail($sformatf("port %0d: %0d of %0d long frames through", p, rx_good[p], expected));
    end
  endtask

  task automatic run_bist(input bit fault);
    logic [11:0] fail_bits;
    logic [11:0] expected;
    int          sent_before [PORTS];
    int          fault_port;
    int          fault_bit;
    string       fault_ram;
    expected = '0;
    if (fault) begin
      if (!$value$plusargs("sram_fault_port=%d", fault_port) || !$value$plusargs("sram_fault_ram=%s", fault_ram)
          || !$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
        fail("bist_fault needs +sram_fault_port, +sram_fault_ram, +sram_fault_bit and +sram_fault_value");
      end
      expected[3 * fault_port + ((fault_ram == "u_ram_data0") ? 0 : (fault_ram == "u_ram_data1") ? 1 : 2)] = 1'b1;
    end
    rx_file_port = RX_FILE_PORT;
    start(1'b0);
    load_rx_file("rx_runts");
    if (!fault) begin
      // Port 0's last channel has no slot, so its released frames are still waiting when BIST starts.
      logic [47:0] calendar;
      bist_slot_channel = NUM_CHANNELS - 1;
      calendar = cal_reset;
      for (int s = 0; s < 16; s++) if (cal_channel(calendar, 4'(s)) == bist_slot_channel) calendar[3*s +: 3] = 3'd7;
      change_calendar(0, calendar);
    end
    start_traffic("traffic_frames.hex");
    if (fault) begin
      tm_enable[fault_port] = 1'b0;
      rx_source[fault_port] = RX_SOURCE_OFF;
    end
    wait_cycles(300);
    bist(fail_bits);
    if (fail_bits != expected) fail($sformatf("BIST fail bits %03h, expected %03h", fail_bits, expected));
    if (bist_slot_channel >= 0) change_calendar(0, cal_reset);
    say($sformatf("BIST fail bits %03h as expected", fail_bits));
    for (int p = 0; p < PORTS; p++) sent_before[p] = tx_frames_seen[p];
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      if (tm_enable[p] && tx_frames_seen[p] == sent_before[p]) fail($sformatf("port %0d sent no frame after BIST", p));
    end
    drain(300, 1'b0);
    final_checks();
  endtask

  initial begin
    if (test == "") test = "workload";
    case (test)
      "workload": run_workload();
      "lengths": run_lengths();
      "resets": run_resets();
      "reset_apb": run_reset_apb();
      "calendar": run_calendar();
      "underrun": run_underrun();
      "counters": run_counters();
      "long_frames": run_long_frames();
      "bist": run_bist(1'b0);
      "bist_fault": run_bist(1'b1);
      default: fail({"unknown run ", test});
    endcase
    late_summary();
    say($sformatf("%0d cycles", cycle));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
