// Receive frame delineation: flags, escapes and aborts across nine lanes.
module rx_delineator
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [CHAN_BITS-1:0] in_chan,
  input  logic [71:0]          in_data,

  output logic                 out_valid,
  output logic [CHAN_BITS-1:0] out_chan,
  output logic [71:0]          out_data,      // raw descrambled bytes
  output logic [LANES-1:0]     out_keep,      // byte goes on to the traffic manager
  output logic [LANES-1:0]     out_carried,   // kept byte of the frame already open before this word
  output logic [LANES-1:0]     out_escaped,   // byte follows an escape and is restored with XOR 0x20
  output logic                 out_end,       // the open frame ends in this word
  output logic                 out_end_bad,   // that end is an abort or a runt
  output logic [3:0]           out_length,    // bytes of the open frame before this word, saturated at 9
  output logic                 out_start,     // a frame starts at the first byte after the carried ones
  output logic                 out_open,      // a frame with bytes is still open after this word

  output logic [2:0]           cnt_rx_aborts,
  output logic [2:0]           cnt_rx_runts
);

  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  // CHANNEL STATE
  logic [NUM_CHANNELS-1:0] select;
  logic                    escape_state [NUM_CHANNELS];   // last byte was a 0x7D not itself escaped
  logic                    synced_state [NUM_CHANNELS];   // a flag was seen since reset
  logic [3:0]              length_state [NUM_CHANNELS];   // open frame length, saturated at 9
  logic                    escape_read;
  logic                    synced_read;
  logic [3:0]              length_read;

  always_comb begin
    escape_read = 1'b0;
    synced_read = 1'b0;
    length_read = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      select[c] = in_valid && int'(in_chan) == c;
      escape_read |= escape_state[c] & select[c];
      synced_read |= synced_state[c] & select[c];
      length_read |= length_state[c] & {4{select[c]}};
    end
  end

  // LANE CLASSES
  logic [7:0]       lane_byte [LANES];
  logic [LANES-1:0] flag;
  logic [LANES-1:0] escape;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] abort;
  logic [LANES-1:0] data_lane;
  logic [LANES-1:0] flag_before;
  logic [LANES-1:0] flag_after;
  logic [LANES-1:0] first_segment;
  logic [LANES-1:0] last_segment;
  logic             any_flag;

  // As RFC 1662, section 4.2: a 0x7D that is not itself escaped is removed and escapes the byte
  // after it, which is data restored with XOR 0x20 (0x7D 0x7D is the data byte 0x5D), or an abort
  // when it is a flag.
  logic escape_run;   // the byte before this lane was a removed 0x7D

  always_comb begin
    escape_run = escape_read;
    for (int i = 0; i < LANES; i++) begin
      lane_byte[i] = in_data[71 - 8*i -: 8];
      flag[i] = lane_byte[i] == FLAG;
      pending[i] = escape_run;
      escape[i] = lane_byte[i] == ESCAPE && !escape_run;
      data_lane[i] = !flag[i] && !escape[i];
      escape_run = escape[i];
    end
    abort = flag & pending;
    for (int i = 0; i < LANES; i++) begin
      flag_before[i] = 1'b0;
      flag_after[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          flag_before[i] |= flag[j];
        end
        if (j > i) begin
          flag_after[i] |= flag[j];
        end
      end
    end
    any_flag = |flag;
    first_segment = ~flag_before;
    last_segment = flag_before & ~flag_after;
  end

  // SEGMENT LENGTHS
  logic [3:0] count_first;
  logic [3:0] count_last;
  logic [4:0] length_sum;
  logic [3:0] length_total;

  always_comb begin
    count_first = '0;
    count_last = '0;
    for (int i = 0; i < LANES; i++) begin
      count_first += 4'(data_lane[i] & first_segment[i]);
      count_last += 4'(data_lane[i] & last_segment[i]);
    end
    length_sum = {1'b0, length_read} + {1'b0, count_first};
    length_total = length_sum > 5'd9 ? 4'd9 : length_sum[3:0];
  end

  // FRAME EVENTS
  logic             carry_open;
  logic             keep_first;
  logic [LANES-1:0] keep;
  logic [LANES-1:0] carried;
  logic             first_abort;
  logic             end_bad;
  logic             start;
  logic [3:0]       length_next;

  // Segments that open and close inside the word are shorter than 9 bytes, so their bytes are never kept.
  always_comb begin
    carry_open = length_read != 4'd0;
    keep_first = synced_read && (carry_open || !any_flag);
    keep = data_lane & ((first_segment & {LANES{keep_first}}) | last_segment);
    carried = data_lane & first_segment & {LANES{carry_open}};
    first_abort = |(flag & first_segment & abort);
    end_bad = first_abort || length_total < 4'd9;
    if (any_flag) begin
      start = count_last != 4'd0;
      length_next = count_last;
    end else begin
      start = synced_read && !carry_open && count_first != 4'd0;
      length_next = synced_read ? length_total : 4'd0;
    end
  end

  // EVENT COUNTS
  // Runts closed by a later flag of the word do not depend on the channel state, so they are counted apart from the
  // one closed by the first flag.
  logic [LANES-1:0] data_since_flag;
  logic [LANES-1:0] inner_runt;
  logic             first_runt;
  logic [2:0]       abort_count;
  logic [2:0]       inner_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      data_since_flag[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        data_since_flag[i] = data_lane[j] || (!flag[j] && data_since_flag[i]);
      end
      inner_runt[i] = flag[i] && flag_before[i] && !abort[i] && data_since_flag[i];
    end
    first_runt = any_flag && !first_abort && synced_read && length_total != 4'd0 && length_total < 4'd9;
    abort_count = '0;
    inner_count = '0;
    for (int i = 0; i < LANES; i++) begin
      abort_count += 3'(abort[i]);
      inner_count += 3'(inner_runt[i]);
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        escape_state[c] <= 1'b0;
        synced_state[c] <= 1'b0;
        length_state[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (select[c]) begin
          escape_state[c] <= escape[LANES-1];
          synced_state[c] <= synced_read | any_flag;
          length_state[c] <= length_next;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The two runt terms are registered apart and added a cycle later, because the first flag's runt
  // hangs off the channel's carried length and the sum behind it was the partition's deepest path.
  logic [2:0] inner_count_q;
  logic       first_runt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      cnt_rx_aborts <= '0;
      cnt_rx_runts <= '0;
      inner_count_q <= '0;
      first_runt_q <= 1'b0;
    end else begin
      out_valid <= in_valid;
      cnt_rx_aborts <= in_valid ? abort_count : 3'd0;
      inner_count_q <= in_valid ? inner_count : 3'd0;
      first_runt_q <= in_valid && first_runt;
      cnt_rx_runts <= inner_count_q + 3'(first_runt_q);
    end
  end

  always_ff @(posedge clk) begin
    out_chan <= in_chan;
    out_data <= in_data;
    out_keep <= keep;
    out_carried <= carried;
    out_escaped <= pending & data_lane;
    out_end <= any_flag && carry_open;
    out_end_bad <= end_bad;
    out_length <= length_read;
    out_start <= start;
    out_open <= length_next != 4'd0;
  end

endmodule
