// Receive line interface: pin registers and the working receive calendar.
module rx_map_if
  import pos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 map_rx_valid,
  input  logic [3:0]           map_rx_slot,
  input  logic [71:0]          map_rx_data,

  input  logic [47:0]          cfg_rx_cal,
  input  logic                 cfg_rx_cal_commit,
  output logic                 cfg_rx_cal_loaded,

  output logic                 line_valid,
  output logic [CHAN_BITS-1:0] line_chan,
  output logic [71:0]          line_data
);

  // RESET CALENDAR
  function automatic logic [47:0] default_calendar();
    logic [47:0] table_bits;
    for (int s = 0; s < SLOTS; s++) begin
      table_bits[3*s +: 3] = CHAN_BITS'(s % NUM_CHANNELS);
    end
    return table_bits;
  endfunction

  localparam logic [47:0] CAL_RESET = default_calendar();

  // PIN REGISTERS
  logic        pin_valid;
  logic [3:0]  pin_slot;
  logic [71:0] pin_data;
  logic [47:0] cal_pin;
  logic        commit_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      commit_pin <= 1'b0;
    end else begin
      pin_valid <= map_rx_valid;
      commit_pin <= cfg_rx_cal_commit;
    end
  end

  always_ff @(posedge clk) begin
    pin_slot <= map_rx_slot;
    pin_data <= map_rx_data;
    cal_pin <= cfg_rx_cal;
  end

  // WORKING CALENDAR
  logic [47:0]          working_cal;
  logic                 load;
  logic [CHAN_BITS-1:0] slot_chan;

  assign load = pin_valid && pin_slot == 4'd0 && commit_pin;

  // The word in the loading slot 0 already follows the new bank, so a round never mixes two calendars.
  always_comb begin
    if (load) begin
      slot_chan = cal_pin[2:0];
    end else begin
      slot_chan = working_cal[3*pin_slot +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_cal <= CAL_RESET;
      cfg_rx_cal_loaded <= 1'b0;
    end else begin
      if (load) begin
        working_cal <= cal_pin;
      end
      cfg_rx_cal_loaded <= load;
    end
  end

  // CHANNEL LOOKUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= pin_valid && int'(slot_chan) < NUM_CHANNELS;
    end
  end

  always_ff @(posedge clk) begin
    line_chan <= slot_chan;
    line_data <= pin_data;
  end

endmodule
