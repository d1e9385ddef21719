module realign_harness
  import pos_pkg::*;
(
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 in_valid,
  input logic [CHAN_BITS-1:0] in_chan,
  input logic [71:0]          in_data
);
  logic                    delin_valid;
  logic [CHAN_BITS-1:0]    delin_chan;
  logic [71:0]             delin_data;
  logic [LANES-1:0]        delin_keep;
  logic [LANES-1:0]        delin_carried;
  logic [LANES-1:0]        delin_escaped;
  logic                    delin_end;
  logic                    delin_end_bad;
  logic [3:0]              delin_length;
  logic                    delin_start;
  logic                    delin_open;

  logic [NUM_CHANNELS-1:0] ahead_select;
  logic                    ahead_follows;
  logic [3:0]              ahead_count;
  logic [3:0]              ahead_carried;
  logic                    ahead_end;
  logic                    ahead_end_bad;
  logic [3:0]              ahead_length;
  logic                    ahead_start;
  logic                    ahead_open;
  logic                    comp_valid;
  logic [NUM_CHANNELS-1:0] comp_select;
  logic [CHAN_BITS-1:0]    comp_chan;
  logic [71:0]             comp_data;

  typedef struct packed {
    logic                 valid;
    logic [CHAN_BITS-1:0] chan;
    logic [71:0]          data;
    logic [3:0]           count;
    logic                 sop;
    logic [3:0]           sop_lane;
    logic                 eop;
    logic [3:0]           eop_lane;
    logic                 eop_bad;
  } word_t;

  word_t original;
  word_t mutant;

  // CLOCK
  // The clock toggles at every solver step, so a cycle is two steps. The inputs may change at any step.
  logic clk;

  clock_source u_clock_source (.clk(clk));

  // SHARED DELINEATOR AND COMPACTOR
  // The delineator's inputs are free, which covers every word that the descrambler can give it. Every unit
  // takes the same reset, as rst_q does in pos_port.
  rx_delineator u_delineator (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_chan(in_chan), .in_data(in_data),
    .out_valid(delin_valid), .out_chan(delin_chan), .out_data(delin_data), .out_keep(delin_keep),
    .out_carried(delin_carried), .out_escaped(delin_escaped), .out_end(delin_end), .out_end_bad(delin_end_bad),
    .out_length(delin_length), .out_start(delin_start), .out_open(delin_open), .cnt_rx_aborts(), .cnt_rx_runts());

  rx_compactor u_compactor (
    .clk(clk), .rst_n(rst_n), .in_valid(delin_valid), .in_chan(delin_chan), .in_data(delin_data),
    .in_keep(delin_keep), .in_carried(delin_carried), .in_escaped(delin_escaped), .in_end(delin_end),
    .in_end_bad(delin_end_bad), .in_length(delin_length), .in_start(delin_start), .in_open(delin_open),
    .ahead_select(ahead_select), .ahead_follows(ahead_follows), .ahead_count(ahead_count),
    .ahead_carried(ahead_carried), .ahead_end(ahead_end), .ahead_end_bad(ahead_end_bad),
    .ahead_length(ahead_length), .ahead_start(ahead_start), .ahead_open(ahead_open), .out_valid(comp_valid),
    .out_select(comp_select), .out_chan(comp_chan), .out_data(comp_data));

  // DESIGN AND MUTANT
  rx_realign u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ahead_select(ahead_select), .ahead_follows(ahead_follows),
    .ahead_count(ahead_count), .ahead_carried(ahead_carried), .ahead_end(ahead_end),
    .ahead_end_bad(ahead_end_bad), .ahead_length(ahead_length), .ahead_start(ahead_start),
    .ahead_open(ahead_open), .in_valid(comp_valid), .in_select(comp_select), .in_chan(comp_chan),
    .in_data(comp_data), .out_valid(original.valid), .out_chan(original.chan), .out_data(original.data),
    .out_count(original.count), .out_sop(original.sop), .out_sop_lane(original.sop_lane),
    .out_eop(original.eop), .out_eop_lane(original.eop_lane), .out_eop_bad(original.eop_bad));

  rx_realign_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ahead_select(ahead_select), .ahead_follows(ahead_follows),
    .ahead_count(ahead_count), .ahead_carried(ahead_carried), .ahead_end(ahead_end),
    .ahead_end_bad(ahead_end_bad), .ahead_length(ahead_length), .ahead_start(ahead_start),
    .ahead_open(ahead_open), .in_valid(comp_valid), .in_select(comp_select), .in_chan(comp_chan),
    .in_data(comp_data), .out_valid(mutant.valid), .out_chan(mutant.chan), .out_data(mutant.data),
    .out_count(mutant.count), .out_sop(mutant.sop), .out_sop_lane(mutant.sop_lane),
    .out_eop(mutant.eop), .out_eop_lane(mutant.eop_lane), .out_eop_bad(mutant.eop_bad));

  // EVERY OUTPUT IN EVERY CYCLE
  always_comb begin
    outputs_equal: assert (original == mutant);
  end

`ifndef OUTPUTS_ONLY
  // STATE THAT THE MUTANT LEAVES ALONE
  // Induction needs every other context bit of the two copies to agree.
  always_comb begin
    assert (u_original.ctx_count == u_mutant.ctx_count);
    assert (u_original.ctx_count_hot == u_mutant.ctx_count_hot);
    assert (u_original.ctx_end == u_mutant.ctx_end);
    assert (u_original.ctx_start == u_mutant.ctx_start);
    assert (u_original.ctx_left == u_mutant.ctx_left);
    assert (u_original.ctx_end_lane == u_mutant.ctx_end_lane);
    assert (u_original.ctx_end_bad == u_mutant.ctx_end_bad);
    assert (u_original.ctx_start_lane == u_mutant.ctx_start_lane);
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    always_comb begin
      assert (u_original.count_state[c] == u_mutant.count_state[c]);
      assert (u_original.end_state[c] == u_mutant.end_state[c]);
      assert (u_original.start_state[c] == u_mutant.start_state[c]);
      if (c != 0) assert (u_original.started_state[c] == u_mutant.started_state[c]);
      assert (u_original.g_chan[c].left_q == u_mutant.g_chan[c].left_q);
      assert (u_original.g_chan[c].end_lane_q == u_mutant.g_chan[c].end_lane_q);
      assert (u_original.g_chan[c].end_bad_q == u_mutant.g_chan[c].end_bad_q);
      assert (u_original.g_chan[c].start_lane_q == u_mutant.g_chan[c].start_lane_q);
    end
  end

  // FIRST WORD OF CHANNEL 0 AFTER A RESET
  // While the copies disagree on started_state[0], the oldest word of channel 0 in the pipeline ends no frame and
  // leaves a frame open only if it starts one, and with no such word the delineator's channel 0 is still at its
  // reset length. A differing ctx_started belongs to such a word in the realignment stage. The last check is the
  // compactor's own: two words of channel 0 in a row are marked as following each other.
  logic started_differs;
  logic ctx_differs;
  logic first_delin;
  logic first_ahead;
  logic first_word;

  always_comb begin
    started_differs = u_original.started_state[0] != u_mutant.started_state[0];
    ctx_differs = u_original.ctx_started != u_mutant.ctx_started;
    first_delin = !delin_end && (!delin_open || delin_start);
    first_ahead = !ahead_end && (!ahead_open || ahead_start);
    first_word = !u_original.word_end && (!u_original.word_open || u_original.word_start);
    if (started_differs) begin
      if (comp_select[0]) assert (first_word);
      else if (ahead_select[0]) assert (first_ahead);
      else if (delin_valid && delin_chan == '0) assert (first_delin);
      else assert (u_delineator.length_state[0] == 4'd0);
    end
    if (ctx_differs) assert (first_word);
    if (ahead_select[0] && comp_select[0]) assert (ahead_follows);
  end
`endif

`ifdef REACH
  // KEPT BIT MEETS A WORD
  // Must fail, to show that the proof is not vacuous: the mutant keeps a set bit through a reset, and a word of
  // channel 0 then reaches the realignment stage.
  always_comb begin
    kept_bit_meets_word: assert (!(u_original.started_state[0] != u_mutant.started_state[0] && comp_select[0]));
  end
`endif
endmodule
