// The inputs that the tx_expander survivor proof (expander_harness.sv) assumes, proved at their sources: tx_ingress
// writes every FIFO word with a byte count of 1 to 9 and zero lanes past it, and tx_crc turns every word read with
// that form into the escape flags, byte count and length that the survivor proof assumes at S4. What lies between
// them, the FIFO returning each word as it was written, is not part of this proof.
module expander_inputs_harness
  import pos_pkg::*;
(
  input logic clk,
  // Free inputs of the unit under proof
  input logic rst_pin_n,
  input logic rst_n,
  input logic bist_hold,
  input logic bist_clear,
  input logic [7:0] cfg_tx_threshold,
  input logic tm_tx_valid,
  input logic [71:0] tm_tx_data,
  input logic [3:0] tm_tx_bytes,
  input logic tm_tx_sop,
  input logic tm_tx_eop,
  input logic [CHAN_BITS-1:0] tm_tx_chan,
  input logic rd_valid,
  input logic [CHAN_BITS-1:0] rd_chan,
  input logic abort_valid,
  input logic [CHAN_BITS-1:0] abort_chan,
  input logic [2:0] abort_seq,
  input logic s2_valid,
  input logic s2_assigned,
  input logic [CHAN_BITS-1:0] s2_chan,
  input logic s2_word,
  input logic s2_count,
  input logic [71:0] rd_data,
  input logic [5:0] rd_tag
);
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) age <= age + 2'd1;
  end

`ifdef INGRESS
  // TX_INGRESS WRITE SIDE
  // Every input is free. A written word has a byte count of 1 to 9 and zero in the lanes past it. INGRESS_WRONG
  // claims one lane more, so the proof must fail.
  logic                          wr_en;
  logic [71:0]                   wr_data;
  logic [5:0]                    wr_tag;

  tx_ingress u_ingress (
    .clk(clk), .rst_pin_n(rst_pin_n), .rst_n(rst_n), .bist_hold(bist_hold), .bist_clear(bist_clear),
    .cfg_tx_threshold(cfg_tx_threshold), .tm_tx_valid(tm_tx_valid), .tm_tx_data(tm_tx_data),
    .tm_tx_bytes(tm_tx_bytes), .tm_tx_sop(tm_tx_sop), .tm_tx_eop(tm_tx_eop), .tm_tx_chan(tm_tx_chan),
    .tm_tx_ready(), .rd_valid(rd_valid), .rd_chan(rd_chan), .abort_valid(abort_valid), .abort_chan(abort_chan),
    .abort_seq(abort_seq), .wr_en(wr_en), .wr_addr(), .wr_data(wr_data), .wr_tag(wr_tag), .release_valid(),
    .release_chan(), .release_count(), .ingress_idle());

  always_comb begin
    if (age == 2'd2 && wr_en) begin
      written_count: assert (wr_tag[3:0] >= 4'd1 && wr_tag[3:0] <= 4'd9);
      for (int l = 0; l < LANES; l++) begin
`ifndef INGRESS_WRONG
        if (4'(l) >= wr_tag[3:0]) assert (wr_data[71-8*l -: 8] == 8'h00);
`else
        // A wrong claim, that the last counted lane is zero as well, which must fail
        if (4'(l) + 4'd1 >= wr_tag[3:0]) assert (wr_data[71-8*l -: 8] == 8'h00);
`endif
      end
    end
  end
`else
  // TX_CRC
  // Every input is free, except that a word read in S3 has the form that tx_ingress writes. CRC_NO_FORM drops that,
  // so the proof must fail.
  logic                 s4_word;
  logic [71:0]          s4_data;
  logic                 s4_eop;
  logic [3:0]           s4_bytes;
  logic [8:0]           s4_escape;
  logic [4:0]           s4_length;
  logic [3:0]           escapes;

  tx_crc u_crc (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .s2_valid(s2_valid), .s2_assigned(s2_assigned), .s2_chan(s2_chan),
    .s2_word(s2_word), .s2_count(s2_count), .rd_data(rd_data), .rd_tag(rd_tag), .known_valid(), .known_chan(),
    .known_base(), .known_escapes(), .s4_valid(), .s4_assigned(), .s4_chan(), .s4_word(s4_word), .s4_count(),
    .s4_data(s4_data), .s4_sop(), .s4_eop(s4_eop), .s4_bytes(s4_bytes), .s4_fcs(), .s4_escape(s4_escape),
    .s4_length(s4_length));

`ifndef CRC_NO_FORM
  always_comb begin
    if (u_crc.s3_word) begin
      assume (rd_tag[3:0] >= 4'd1 && rd_tag[3:0] <= 4'd9);
      for (int l = 0; l < LANES; l++) begin
        if (4'(l) >= rd_tag[3:0]) assume (rd_data[71-8*l -: 8] == 8'h00);
      end
    end
  end
`endif

  always_comb begin
    escapes = 4'd0;
    for (int l = 0; l < LANES; l++) escapes = escapes + {3'd0, s4_escape[l]};
  end

  // The assumptions of expander_harness.sv, as assertions on the S4 outputs
  always_comb begin
    if (age == 2'd2 && s4_word) begin
      for (int l = 0; l < LANES; l++) begin
        assert (s4_escape[l] == (s4_data[71-8*l -: 8] == 8'h7E || s4_data[71-8*l -: 8] == 8'h7D));
        if (s4_eop && 4'(l) >= s4_bytes) assert (s4_data[71-8*l -: 8] == 8'h00);
      end
      if (s4_eop) begin
        eop_count: assert (s4_bytes >= 4'd1 && s4_bytes <= 4'd9);
        eop_length: assert (s4_length == 5'(s4_bytes) + 5'(escapes) + 5'd5);
      end else begin
        word_length: assert (s4_length == 5'd9 + 5'(escapes));
      end
    end
  end
`endif
endmodule

// The residue registers' clock gates only decide which channel's CRC state loads, which no assertion here reads, so
// the proof passes the clock through.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
