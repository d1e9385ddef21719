module expander_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        s4_valid,
  input logic        s4_assigned,
  input logic [2:0]  s4_chan,
  input logic        s4_word,
  input logic        s4_count,
  input logic [71:0] s4_data,
  input logic        s4_sop,
  input logic        s4_eop,
  input logic [3:0]  s4_bytes,
  input logic [31:0] s4_fcs,
  input logic [8:0]  s4_escape,
  input logic [4:0]  s4_length
);
  logic [8*27-1:0] line_original;
  logic [8*27-1:0] line_mutant;
  logic            s5_word;
  logic            s5_eop;
  logic [4:0]      s5_length;
  logic            s6_word = 1'b0;
  logic [4:0]      s6_length;
  logic [1:0]      age = 2'd0;

  // DESIGN AND MUTANT
  tx_expander u_original (
    .clk(clk), .rst_n(rst_n), .s4_valid(s4_valid), .s4_assigned(s4_assigned), .s4_chan(s4_chan), .s4_word(s4_word),
    .s4_count(s4_count), .s4_data(s4_data), .s4_sop(s4_sop), .s4_eop(s4_eop), .s4_bytes(s4_bytes), .s4_fcs(s4_fcs),
    .s4_escape(s4_escape), .s4_length(s4_length), .exact_valid(), .exact_chan(), .exact_extra(), .s5_valid(),
    .s5_assigned(), .s5_chan(), .s5_word(s5_word), .s5_count(), .s5_sop(), .s5_eop(s5_eop), .s5_bytes(),
    .s5_length(s5_length), .s6_line(line_original));

  tx_expander_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .s4_valid(s4_valid), .s4_assigned(s4_assigned), .s4_chan(s4_chan), .s4_word(s4_word),
    .s4_count(s4_count), .s4_data(s4_data), .s4_sop(s4_sop), .s4_eop(s4_eop), .s4_bytes(s4_bytes), .s4_fcs(s4_fcs),
    .s4_escape(s4_escape), .s4_length(s4_length), .exact_valid(), .exact_chan(), .exact_extra(), .s5_valid(),
    .s5_assigned(), .s5_chan(), .s5_word(), .s5_count(), .s5_sop(), .s5_eop(), .s5_bytes(),
    .s5_length(), .s6_line(line_mutant));

  // INPUTS AS TX_CRC GIVES THEM
  // Escape flags follow the data lanes, and lanes past the byte count of an eop word are zero. The length is the
  // data bytes and their escapes, plus 5 on an eop word. NO_LENGTH_ASSUMPTION drops the eop word's length, so the
  // proof must fail.
  logic [3:0] escapes;

  always_comb begin
    escapes = 4'd0;
    for (int l = 0; l < 9; l++) escapes = escapes + {3'd0, s4_escape[l]};
  end

  always_comb begin
    if (s4_word) begin
      for (int l = 0; l < 9; l++) begin
        assume (s4_escape[l] == (s4_data[71-8*l -: 8] == 8'h7E || s4_data[71-8*l -: 8] == 8'h7D));
        if (s4_eop && 4'(l) >= s4_bytes) assume (s4_data[71-8*l -: 8] == 8'h00);
      end
      if (s4_eop) begin
        assume (s4_bytes >= 4'd1 && s4_bytes <= 4'd9);
`ifndef NO_LENGTH_ASSUMPTION
        assume (s4_length == 5'(s4_bytes) + 5'(escapes) + 5'd5);
`endif
      end else begin
        assume (s4_length == 5'd9 + 5'(escapes));
      end
    end
  end

  // BYTES THAT TX_REALIGN TAKES
  // tx_realign takes bytes 0 to s5_length - 1 of a word's line one cycle after S5. Only byte 26 is compared,
  // because the mutant changes no other byte.
  always_ff @(posedge clk) begin
    s6_word   <= s5_word;
    s6_length <= s5_length;
    if (age != 2'd2) age <= age + 2'd1;
  end

  always_comb begin
    if (age == 2'd2 && s6_word) begin
      if (s6_length > 5'd26) assert (line_original[8*26 +: 8] == line_mutant[8*26 +: 8]);
    end
  end

  // LONGEST WORD REACHED
  always_comb begin
    cover (age == 2'd2 && s6_word && s6_length == 5'd27);
  end
endmodule
