// One port of the framer: transmit and receive pipelines with their FIFO memories.
module pos_port
  import pos_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // MAPPER TRANSMIT
  input  logic                    map_tx_req,
  input  logic [3:0]              map_tx_slot,
  output logic                    map_tx_valid,
  output logic [71:0]             map_tx_data,

  // MAPPER RECEIVE
  input  logic                    map_rx_valid,
  input  logic [3:0]              map_rx_slot,
  input  logic [71:0]             map_rx_data,

  // TRAFFIC MANAGER TRANSMIT
  input  logic                    tm_tx_valid,
  input  logic [71:0]             tm_tx_data,
  input  logic [3:0]              tm_tx_bytes,
  input  logic                    tm_tx_sop,
  input  logic                    tm_tx_eop,
  input  logic [2:0]              tm_tx_chan,
  output logic [NUM_CHANNELS-1:0] tm_tx_ready,

  // TRAFFIC MANAGER RECEIVE
  output logic                    tm_rx_valid,
  output logic [2:0]              tm_rx_chan,
  output logic [71:0]             tm_rx_data,
  output logic [3:0]              tm_rx_bytes,
  output logic                    tm_rx_sop,
  output logic [3:0]              tm_rx_sop_lane,
  output logic                    tm_rx_eop,
  output logic [3:0]              tm_rx_eop_lane,
  output logic                    tm_rx_err,

  // CONFIGURATION
  input  logic [47:0]             cfg_tx_cal,
  input  logic                    cfg_tx_cal_commit,
  output logic                    cfg_tx_cal_loaded,
  input  logic [47:0]             cfg_rx_cal,
  input  logic                    cfg_rx_cal_commit,
  output logic                    cfg_rx_cal_loaded,
  input  logic [7:0]              cfg_tx_threshold,

  // COUNTS
  output logic                    cnt_tx_frames,
  output logic [3:0]              cnt_tx_bytes,
  output logic                    cnt_tx_aborts,
  output logic                    cnt_rx_frames,
  output logic [3:0]              cnt_rx_bytes,
  output logic [2:0]              cnt_rx_aborts,
  output logic                    cnt_rx_crc_errors,
  output logic [2:0]              cnt_rx_runts,

  // MEMORY TEST
  input  logic                    bist_req,
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  output logic                    bist_quiet,
  output logic [2:0]              bist_fail
);

  // PARTITION RESET
  logic rst_q;                                  // local reset, one edge after the pin

  // TRANSMIT
  logic                              bist_hold;
  logic                              bist_clear;
  logic                              ingress_idle;
  logic                              sched_idle;
  logic                              rd_en;
  logic [7:0]                        rd_addr;
  logic [CHAN_BITS-1:0]              rd_chan;
  logic                              wr_en;
  logic [7:0]                        wr_addr;
  logic [71:0]                       wr_data;
  logic [5:0]                        wr_tag;
  logic                              release_valid;
  logic [CHAN_BITS-1:0]              release_chan;
  logic [$clog2(REGION_WORDS+1)-1:0] release_count;
  logic                              abort_valid;
  logic [CHAN_BITS-1:0]              abort_chan;
  logic [2:0]                        abort_seq;
  logic                              known_valid;
  logic [CHAN_BITS-1:0]              known_chan;
  logic [4:0]                        known_base;
  logic [3:0]                        known_escapes;
  logic                              exact_valid;
  logic [CHAN_BITS-1:0]              exact_chan;
  logic [2:0]                        exact_extra;
  logic [NUM_CHANNELS-1:0][6:0]      chan_level;
  logic [NUM_CHANNELS-1:0]           chan_open;
  logic                              s2_valid;
  logic                              s2_assigned;
  logic                              s2_word;
  logic                              s2_count;
  logic [CHAN_BITS-1:0]              s2_chan;
  logic [71:0]                       rd_data;
  logic [5:0]                        rd_tag;
  logic                              s4_valid;
  logic                              s4_assigned;
  logic                              s4_word;
  logic                              s4_count;
  logic                              s4_sop;
  logic                              s4_eop;
  logic [CHAN_BITS-1:0]              s4_chan;
  logic [71:0]                       s4_data;
  logic [3:0]                        s4_bytes;
  logic [31:0]                       s4_fcs;
  logic [8:0]                        s4_escape;
  logic [4:0]                        s4_length;
  logic                              s5_valid;
  logic                              s5_assigned;
  logic                              s5_word;
  logic                              s5_count;
  logic                              s5_sop;
  logic                              s5_eop;
  logic [CHAN_BITS-1:0]              s5_chan;
  logic [3:0]                        s5_bytes;
  logic [4:0]                        s5_length;
  logic [8*27-1:0]                   s6_line;
  logic                              s7_valid;
  logic                              s7_assigned;
  logic [CHAN_BITS-1:0]              s7_chan;
  logic [71:0]                       s7_line;
  logic                              tx_line_valid;
  logic [71:0]                       tx_line_data;

  // MEMORY TEST
  logic                              ram_bist_en;
  logic                              ram_bist_wr_en;
  logic [7:0]                        ram_bist_wr_addr;
  logic [31:0]                       ram_bist_wr_data;
  logic                              ram_bist_rd_en;
  logic [7:0]                        ram_bist_rd_addr;
  logic [79:0]                       ram_q;

  // RECEIVE
  logic                              rx_line_valid;
  logic [2:0]                        rx_line_chan;
  logic [71:0]                       rx_line_data;
  logic                              descr_valid;
  logic [2:0]                        descr_chan;
  logic [71:0]                       descr_data;
  logic                              delin_valid;
  logic [2:0]                        delin_chan;
  logic [71:0]                       delin_data;
  logic [8:0]                        delin_keep;
  logic [8:0]                        delin_carried;
  logic [8:0]                        delin_escaped;
  logic                              delin_end;
  logic                              delin_end_bad;
  logic                              delin_start;
  logic                              delin_open;
  logic [3:0]                        delin_length;
  logic                              comp_ahead_follows;
  logic [NUM_CHANNELS-1:0]           comp_ahead_select;
  logic                              comp_valid;
  logic [NUM_CHANNELS-1:0]           comp_select;
  logic [2:0]                        comp_chan;
  logic [71:0]                       comp_data;
  logic [3:0]                        comp_count;
  logic [3:0]                        comp_carried;
  logic [3:0]                        comp_length;
  logic                              comp_end;
  logic                              comp_end_bad;
  logic                              comp_start;
  logic                              comp_open;
  logic                              align_valid;
  logic [2:0]                        align_chan;
  logic [71:0]                       align_data;
  logic [3:0]                        align_count;
  logic [3:0]                        align_sop_lane;
  logic [3:0]                        align_eop_lane;
  logic                              align_sop;
  logic                              align_eop;
  logic                              align_eop_bad;
  logic                              crc_valid;
  logic [2:0]                        crc_chan;
  logic [71:0]                       crc_data;
  logic [3:0]                        crc_count;
  logic [3:0]                        crc_sop_lane;
  logic [3:0]                        crc_eop_lane;
  logic                              crc_sop;
  logic                              crc_eop;
  logic                              crc_eop_bad;
  logic [31:0]                       crc_check;

  // The pin side of this register gives tm_tx_ready its reset term, so ready falls
  // at the edge at which the logic behind it enters reset.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Scan chains are stitched by the flow, which drives these outputs.
  assign scan_out = 4'b0;

  // TRANSMIT PIPELINE
  tx_ingress u_tx_ingress (
    .clk (clk),
    .rst_pin_n (rst_n),
    .rst_n (rst_q),
    .bist_hold (bist_hold),
    .bist_clear (bist_clear),
    .cfg_tx_threshold (cfg_tx_threshold),
    .tm_tx_valid (tm_tx_valid),
    .tm_tx_data (tm_tx_data),
    .tm_tx_bytes (tm_tx_bytes),
    .tm_tx_sop (tm_tx_sop),
    .tm_tx_eop (tm_tx_eop),
    .tm_tx_chan (tm_tx_chan),
    .tm_tx_ready (tm_tx_ready),
    .rd_valid (rd_en),
    .rd_chan (rd_chan),
    .abort_valid (abort_valid),
    .abort_chan (abort_chan),
    .abort_seq (abort_seq),
    .wr_en (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_tag (wr_tag),
    .release_valid (release_valid),
    .release_chan (release_chan),
    .release_count (release_count),
    .ingress_idle (ingress_idle)
  );

  tx_fifo u_tx_fifo (
    .clk (clk),
    .rst_n (rst_q),
    .wr_en (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_tag (wr_tag),
    .rd_en (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .rd_tag (rd_tag),
    .ram_q (ram_q),
    .bist_req (bist_req),
    .ingress_idle (ingress_idle),
    .sched_idle (sched_idle),
    .bist_hold (bist_hold),
    .bist_clear (bist_clear),
    .bist_quiet (bist_quiet),
    .bist_en (ram_bist_en),
    .bist_wr_en (ram_bist_wr_en),
    .bist_wr_addr (ram_bist_wr_addr),
    .bist_wr_data (ram_bist_wr_data),
    .bist_rd_en (ram_bist_rd_en),
    .bist_rd_addr (ram_bist_rd_addr)
  );

  tx_sched u_tx_sched (
    .clk (clk),
    .rst_n (rst_q),
    .bist_hold (bist_hold),
    .bist_clear (bist_clear),
    .map_tx_req (map_tx_req),
    .map_tx_slot (map_tx_slot),
    .cfg_tx_cal (cfg_tx_cal),
    .cfg_tx_cal_commit (cfg_tx_cal_commit),
    .cfg_tx_cal_loaded (cfg_tx_cal_loaded),
    .release_valid (release_valid),
    .release_chan (release_chan),
    .release_count (release_count),
    .known_valid (known_valid),
    .known_chan (known_chan),
    .known_base (known_base),
    .known_escapes (known_escapes),
    .exact_valid (exact_valid),
    .exact_chan (exact_chan),
    .exact_extra (exact_extra),
    .s5_assigned (s5_assigned),
    .s5_chan (s5_chan),
    .s5_word (s5_word),
    .s5_count (s5_count),
    .s5_length (s5_length),
    .chan_level (chan_level),
    .chan_open (chan_open),
    .rd_en (rd_en),
    .rd_addr (rd_addr),
    .rd_chan (rd_chan),
    .s2_valid (s2_valid),
    .s2_assigned (s2_assigned),
    .s2_chan (s2_chan),
    .s2_word (s2_word),
    .s2_count (s2_count),
    .sched_idle (sched_idle)
  );

  tx_crc u_tx_crc (
    .clk (clk),
    .rst_n (rst_q),
    .scan_en (scan_en),
    .s2_valid (s2_valid),
    .s2_assigned (s2_assigned),
    .s2_chan (s2_chan),
    .s2_word (s2_word),
    .s2_count (s2_count),
    .rd_data (rd_data),
    .rd_tag (rd_tag),
    .known_valid (known_valid),
    .known_chan (known_chan),
    .known_base (known_base),
    .known_escapes (known_escapes),
    .s4_valid (s4_valid),
    .s4_assigned (s4_assigned),
    .s4_chan (s4_chan),
    .s4_word (s4_word),
    .s4_count (s4_count),
    .s4_data (s4_data),
    .s4_sop (s4_sop),
    .s4_eop (s4_eop),
    .s4_bytes (s4_bytes),
    .s4_fcs (s4_fcs),
    .s4_escape (s4_escape),
    .s4_length (s4_length)
  );

  tx_expander u_tx_expander (
    .clk (clk),
    .rst_n (rst_q),
    .s4_valid (s4_valid),
    .s4_assigned (s4_assigned),
    .s4_chan (s4_chan),
    .s4_word (s4_word),
    .s4_count (s4_count),
    .s4_data (s4_data),
    .s4_sop (s4_sop),
    .s4_eop (s4_eop),
    .s4_bytes (s4_bytes),
    .s4_fcs (s4_fcs),
    .s4_escape (s4_escape),
    .s4_length (s4_length),
    .exact_valid (exact_valid),
    .exact_chan (exact_chan),
    .exact_extra (exact_extra),
    .s5_valid (s5_valid),
    .s5_assigned (s5_assigned),
    .s5_chan (s5_chan),
    .s5_word (s5_word),
    .s5_count (s5_count),
    .s5_sop (s5_sop),
    .s5_eop (s5_eop),
    .s5_bytes (s5_bytes),
    .s5_length (s5_length),
    .s6_line (s6_line)
  );

  tx_realign u_tx_realign (
    .clk (clk),
    .rst_n (rst_q),
    .scan_en (scan_en),
    .bist_clear (bist_clear),
    .s5_valid (s5_valid),
    .s5_assigned (s5_assigned),
    .s5_chan (s5_chan),
    .s5_word (s5_word),
    .s5_sop (s5_sop),
    .s5_eop (s5_eop),
    .s5_bytes (s5_bytes),
    .s5_length (s5_length),
    .s6_line (s6_line),
    .chan_level (chan_level),
    .chan_open (chan_open),
    .abort_valid (abort_valid),
    .abort_chan (abort_chan),
    .abort_seq (abort_seq),
    .cnt_tx_frames (cnt_tx_frames),
    .cnt_tx_bytes (cnt_tx_bytes),
    .cnt_tx_aborts (cnt_tx_aborts),
    .s7_valid (s7_valid),
    .s7_assigned (s7_assigned),
    .s7_chan (s7_chan),
    .s7_line (s7_line)
  );

  tx_scrambler u_tx_scrambler (
    .clk (clk),
    .rst_n (rst_q),
    .scan_en (scan_en),
    .s7_valid (s7_valid),
    .s7_assigned (s7_assigned),
    .s7_chan (s7_chan),
    .s7_line (s7_line),
    .line_valid (tx_line_valid),
    .line_data (tx_line_data)
  );

  tx_map_if u_tx_map_if (
    .clk (clk),
    .rst_n (rst_q),
    .line_valid (tx_line_valid),
    .line_data (tx_line_data),
    .map_tx_valid (map_tx_valid),
    .map_tx_data (map_tx_data)
  );

  // MEMORY TEST
  sram_bist u_sram_bist (
    .clk (clk),
    .rst_n (rst_q),
    .bist_en (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail),
    .ram_bist_en (ram_bist_en),
    .ram_bist_wr_en (ram_bist_wr_en),
    .ram_bist_wr_addr (ram_bist_wr_addr),
    .ram_bist_wr_data (ram_bist_wr_data),
    .ram_bist_rd_en (ram_bist_rd_en),
    .ram_bist_rd_addr (ram_bist_rd_addr),
    .ram_q (ram_q)
  );

  // RECEIVE PIPELINE
  rx_map_if u_rx_map_if (
    .clk (clk),
    .rst_n (rst_q),
    .map_rx_valid (map_rx_valid),
    .map_rx_slot (map_rx_slot),
    .map_rx_data (map_rx_data),
    .cfg_rx_cal (cfg_rx_cal),
    .cfg_rx_cal_commit (cfg_rx_cal_commit),
    .cfg_rx_cal_loaded (cfg_rx_cal_loaded),
    .line_valid (rx_line_valid),
    .line_chan (rx_line_chan),
    .line_data (rx_line_data)
  );

  rx_descrambler u_rx_descrambler (
    .clk (clk),
    .rst_n (rst_q),
    .scan_en (scan_en),
    .in_valid (rx_line_valid),
    .in_chan (rx_line_chan),
    .in_data (rx_line_data),
    .out_valid (descr_valid),
    .out_chan (descr_chan),
    .out_data (descr_data)
  );

  rx_delineator u_rx_delineator (
    .clk (clk),
    .rst_n (rst_q),
    .in_valid (descr_valid),
    .in_chan (descr_chan),
    .in_data (descr_data),
    .out_valid (delin_valid),
    .out_chan (delin_chan),
    .out_data (delin_data),
    .out_keep (delin_keep),
    .out_carried (delin_carried),
    .out_escaped (delin_escaped),
    .out_end (delin_end),
    .out_end_bad (delin_end_bad),
    .out_length (delin_length),
    .out_start (delin_start),
    .out_open (delin_open),
    .cnt_rx_aborts (cnt_rx_aborts),
    .cnt_rx_runts (cnt_rx_runts)
  );

  rx_compactor u_rx_compactor (
    .clk (clk),
    .rst_n (rst_q),
    .in_valid (delin_valid),
    .in_chan (delin_chan),
    .in_data (delin_data),
    .in_keep (delin_keep),
    .in_carried (delin_carried),
    .in_escaped (delin_escaped),
    .in_end (delin_end),
    .in_end_bad (delin_end_bad),
    .in_length (delin_length),
    .in_start (delin_start),
    .in_open (delin_open),
    .ahead_select (comp_ahead_select),
    .ahead_follows (comp_ahead_follows),
    .ahead_count (comp_count),
    .ahead_carried (comp_carried),
    .ahead_end (comp_end),
    .ahead_end_bad (comp_end_bad),
    .ahead_length (comp_length),
    .ahead_start (comp_start),
    .ahead_open (comp_open),
    .out_valid (comp_valid),
    .out_select (comp_select),
    .out_chan (comp_chan),
    .out_data (comp_data)
  );

  rx_realign u_rx_realign (
    .clk (clk),
    .rst_n (rst_q),
    .scan_en (scan_en),
    .ahead_select (comp_ahead_select),
    .ahead_follows (comp_ahead_follows),
    .ahead_count (comp_count),
    .ahead_carried (comp_carried),
    .ahead_end (comp_end),
    .ahead_end_bad (comp_end_bad),
    .ahead_length (comp_length),
    .ahead_start (comp_start),
    .ahead_open (comp_open),
    .in_valid (comp_valid),
    .in_select (comp_select),
    .in_chan (comp_chan),
    .in_data (comp_data),
    .out_valid (align_valid),
    .out_chan (align_chan),
    .out_data (align_data),
    .out_count (align_count),
    .out_sop (align_sop),
    .out_sop_lane (align_sop_lane),
    .out_eop (align_eop),
    .out_eop_lane (align_eop_lane),
    .out_eop_bad (align_eop_bad)
  );

  rx_crc u_rx_crc (
    .clk (clk),
    .rst_n (rst_q),
    .scan_en (scan_en),
    .in_valid (align_valid),
    .in_chan (align_chan),
    .in_data (align_data),
    .in_count (align_count),
    .in_sop (align_sop),
    .in_sop_lane (align_sop_lane),
    .in_eop (align_eop),
    .in_eop_lane (align_eop_lane),
    .in_eop_bad (align_eop_bad),
    .out_valid (crc_valid),
    .out_chan (crc_chan),
    .out_data (crc_data),
    .out_count (crc_count),
    .out_sop (crc_sop),
    .out_sop_lane (crc_sop_lane),
    .out_eop (crc_eop),
    .out_eop_lane (crc_eop_lane),
    .out_eop_bad (crc_eop_bad),
    .out_check (crc_check)
  );

  rx_tm_if u_rx_tm_if (
    .clk (clk),
    .rst_n (rst_q),
    .in_valid (crc_valid),
    .in_chan (crc_chan),
    .in_data (crc_data),
    .in_count (crc_count),
    .in_sop (crc_sop),
    .in_sop_lane (crc_sop_lane),
    .in_eop (crc_eop),
    .in_eop_lane (crc_eop_lane),
    .in_eop_bad (crc_eop_bad),
    .in_check (crc_check),
    .tm_rx_valid (tm_rx_valid),
    .tm_rx_chan (tm_rx_chan),
    .tm_rx_data (tm_rx_data),
    .tm_rx_bytes (tm_rx_bytes),
    .tm_rx_sop (tm_rx_sop),
    .tm_rx_sop_lane (tm_rx_sop_lane),
    .tm_rx_eop (tm_rx_eop),
    .tm_rx_eop_lane (tm_rx_eop_lane),
    .tm_rx_err (tm_rx_err),
    .cnt_rx_frames (cnt_rx_frames),
    .cnt_rx_bytes (cnt_rx_bytes),
    .cnt_rx_crc_errors (cnt_rx_crc_errors)
  );

endmodule
