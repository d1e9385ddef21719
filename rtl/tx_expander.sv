// Transmit byte stuffing: escape positions by prefix sums, then scatter into the line bytes.
module tx_expander
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 s4_valid,
  input  logic                 s4_assigned,
  input  logic [CHAN_BITS-1:0] s4_chan,
  input  logic                 s4_word,
  input  logic                 s4_count,
  input  logic [71:0]          s4_data,
  input  logic                 s4_sop,
  input  logic                 s4_eop,
  input  logic [3:0]           s4_bytes,
  input  logic [31:0]          s4_fcs,
  input  logic [8:0]           s4_escape,
  input  logic [4:0]           s4_length,
  output logic                 exact_valid,     // S4 eop word
  output logic [CHAN_BITS-1:0] exact_chan,
  output logic [2:0]           exact_extra,
  output logic                 s5_valid,
  output logic                 s5_assigned,
  output logic [CHAN_BITS-1:0] s5_chan,
  output logic                 s5_word,
  output logic                 s5_count,
  output logic                 s5_sop,
  output logic                 s5_eop,
  output logic [3:0]           s5_bytes,
  output logic [4:0]           s5_length,     // line bytes of the word, 1 to 27
  output logic [8*27-1:0]      s6_line        // byte j in bits [8j+7:8j]
);

  localparam int SOURCES = LANES + 4;         // data lanes then FCS bytes, least significant first
  localparam int OUT_BYTES = 27;

  // S4 PREFIX SUMS
  logic [7:0] source_byte [SOURCES];
  logic       source_valid [SOURCES];
  logic       source_escape [SOURCES];
  logic [4:0] source_pos [SOURCES];
  logic [4:0] data_length;
  logic [3:0] fcs_escape;
  logic [2:0] fcs_escapes;
  logic [4:0] length;

  always_comb begin
    data_length = s4_length - (s4_eop ? 5'd5 : 5'd0);
    for (int l = 0; l < LANES; l++) begin
      source_byte[l]   = s4_data[71-8*l -: 8];
      source_valid[l]  = 4'(l) < s4_bytes;
      source_escape[l] = s4_escape[l];
      source_pos[l]    = 5'(l);
      for (int k = 0; k < LANES; k++) begin
        if (k < l) begin
          source_pos[l] = source_pos[l] + {4'd0, s4_escape[k]};
        end
      end
    end
    fcs_escapes = 3'd0;
    for (int m = 0; m < 4; m++) begin
      source_byte[LANES+m]   = s4_fcs[8*m +: 8];
      source_valid[LANES+m]  = s4_eop;
      fcs_escape[m]          = s4_fcs[8*m +: 8] == 8'h7E || s4_fcs[8*m +: 8] == 8'h7D;
      source_escape[LANES+m] = s4_eop && fcs_escape[m];
      source_pos[LANES+m]    = data_length + 5'(m) + {2'd0, fcs_escapes};
      fcs_escapes            = fcs_escapes + {2'd0, source_escape[LANES+m]};
    end
    length = s4_eop ? data_length + 5'd5 + {2'd0, fcs_escapes} : data_length;
  end

  // The FCS escape count goes to tx_sched on a path of its own, so the eop term moves into
  // its valid instead of sitting in front of the count.
  assign exact_valid = s4_word && s4_eop;
  assign exact_chan  = s4_chan;
  assign exact_extra = ({2'b00, fcs_escape[0]} + {2'b00, fcs_escape[1]}) + ({2'b00, fcs_escape[2]} + {2'b00, fcs_escape[3]});

  // S5 REGISTERS
  logic [7:0] held_byte [SOURCES];
  logic       held_valid [SOURCES];
  logic       held_escape [SOURCES];
  logic [4:0] held_pos [SOURCES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid    <= 1'b0;
      s5_assigned <= 1'b0;
      s5_word     <= 1'b0;
      s5_count    <= 1'b0;
    end else begin
      s5_valid    <= s4_valid;
      s5_assigned <= s4_assigned;
      s5_word     <= s4_word;
      s5_count    <= s4_count;
    end
    s5_chan   <= s4_chan;
    s5_sop    <= s4_sop;
    s5_eop    <= s4_eop;
    s5_bytes  <= s4_bytes;
    s5_length <= length;
    for (int i = 0; i < SOURCES; i++) begin
      held_byte[i]   <= source_byte[i];
      held_valid[i]  <= source_valid[i];
      held_escape[i] <= source_escape[i];
      held_pos[i]    <= source_pos[i];
    end
  end

  // S5 SCATTER
  // An escaped byte becomes 0x7D at its position and the byte XOR 0x20 one position later.
  logic [8*OUT_BYTES-1:0] line;

  always_comb begin
    line = '0;
    for (int j = 0; j < OUT_BYTES; j++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (held_valid[i] && held_pos[i] == 5'(j)) begin
          line[8*j +: 8] = line[8*j +: 8] | (held_escape[i] ? 8'h7D : held_byte[i]);
        end
        if (held_valid[i] && held_escape[i] && held_pos[i] + 5'd1 == 5'(j)) begin
          line[8*j +: 8] = line[8*j +: 8] | (held_byte[i] ^ 8'h20);
        end
      end
      if (s5_eop && s5_length - 5'd1 == 5'(j)) begin
        line[8*j +: 8] = line[8*j +: 8] | 8'h7E;
      end
    end
  end

  always_ff @(posedge clk) begin
    s6_line <= line;
  end

endmodule
