// March C- controller for the twelve FIFO memories, and register node for the top page.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,            // core reset
  input  logic        bus_rst_n,        // register bus reset

  // Register bus from the west
  input  logic        req_in_valid,
  input  logic        req_in_write,
  input  logic [15:0] req_in_addr,
  input  logic [31:0] req_in_wdata,
  output logic        rsp_out_valid,
  output logic        rsp_out_err,
  output logic [31:0] rsp_out_rdata,

  // Register bus to the east
  output logic        req_out_valid,
  output logic        req_out_write,
  output logic [15:0] req_out_addr,
  output logic [31:0] req_out_wdata,
  input  logic        rsp_in_valid,
  input  logic        rsp_in_err,
  input  logic [31:0] rsp_in_rdata,

  // Broadcast to the partitions
  output logic        bist_req,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  input  logic [3:0]  bist_quiet,
  input  logic [11:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h504F5334;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FIRST_DOWN_ELEMENT = 3'd3;
  localparam logic [2:0] LAST_DRAIN_CYCLE = 3'd7;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    QUIESCE = 3'd1,
    ENABLE  = 3'd2,
    MARCH   = 3'd3,
    DRAIN   = 3'd4,
    DISABLE = 3'd5
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic [7:0]  address;
  logic [7:0]  address_next;
  logic        second_op;
  logic        second_op_next;
  logic        gap;
  logic        gap_next;
  logic [2:0]  drain_count;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        op_write;
  logic        op_data;
  logic [3:0]  quiet_q;
  logic [11:0] fail_q;
  logic        running;
  logic        done;
  logic [11:0] fail_status;

  logic        req_q_valid;
  logic        req_q_write;
  logic [15:0] req_q_addr;
  logic [31:0] req_q_wdata;
  logic        hit;
  logic        start;
  logic [31:0] read_data;

  // REGISTER BUS NODE
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      req_q_valid <= 1'b0;
    end else begin
      req_q_valid <= req_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_q_write <= req_in_write;
    req_q_addr <= req_in_addr;
    req_q_wdata <= req_in_wdata;
  end

  assign req_out_valid = req_q_valid;
  assign req_out_write = req_q_write;
  assign req_out_addr = req_q_addr;
  assign req_out_wdata = req_q_wdata;

  assign hit = req_q_valid && (req_q_addr[15:8] == 8'h00);
  assign start = hit && req_q_write && (req_q_addr[7:0] == 8'h04) && req_q_wdata[0];

  always_comb begin
    case (req_q_addr[7:0])
      8'h00: read_data = ID_VALUE;
      8'h04: read_data = {31'd0, running};
      8'h08: read_data = {4'd0, fail_status, 14'd0, done, running};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= hit || rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      rsp_out_err <= 1'b0;
      rsp_out_rdata <= req_q_write ? 32'd0 : read_data;
    end else begin
      rsp_out_err <= rsp_in_err;
      rsp_out_rdata <= rsp_in_rdata;
    end
  end

  // PARTITION STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
      fail_q <= '0;
    end else begin
      quiet_q <= bist_quiet;
      fail_q <= bist_fail;
    end
  end

  // MARCH C- SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0.
  // One idle cycle separates elements, so the first read of a descending
  // element never follows the write of the same address.
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element >= FIRST_DOWN_ELEMENT);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);

  always_comb begin
    state_next = state;
    element_next = element;
    address_next = address;
    second_op_next = second_op;
    gap_next = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = QUIESCE;
        end
      end
      QUIESCE: begin
        if (&quiet_q) begin
          state_next = ENABLE;
        end
      end
      ENABLE: begin
        state_next = MARCH;
        element_next = '0;
        address_next = '0;
        second_op_next = 1'b0;
      end
      MARCH: begin
        if (element > LAST_ELEMENT) begin
          state_next = IDLE;
        end else if (gap) begin
          state_next = MARCH;
        end else if (two_ops && !second_op) begin
          second_op_next = 1'b1;
        end else if (!last_address) begin
          second_op_next = 1'b0;
          address_next = descending ? address - 8'd1 : address + 8'd1;
        end else if (element == LAST_ELEMENT) begin
          state_next = DRAIN;
        end else begin
          second_op_next = 1'b0;
          gap_next = 1'b1;
          element_next = element + 3'd1;
          address_next = (element + 3'd1 >= FIRST_DOWN_ELEMENT) ? 8'hFF : 8'h00;
        end
      end
      // Eight idle cycles let the last read reach the partition fail bits and
      // fail_q before the status is taken.
      DRAIN: begin
        if (drain_count == LAST_DRAIN_CYCLE) begin
          state_next = DISABLE;
        end
      end
      DISABLE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      gap <= 1'b0;
      drain_count <= '0;
    end else begin
      state <= state_next;
      element <= element_next;
      address <= address_next;
      second_op <= second_op_next;
      gap <= gap_next;
      drain_count <= (state == DRAIN) ? drain_count + 3'd1 : 3'd0;
    end
  end

  // Operation of the current step: write on the second op, read on the first,
  // except the opening w0
  always_comb begin
    op_write = second_op || (element == 3'd0);
    case (element)
      3'd0: op_data = 1'b0;
      3'd1: op_data = second_op;
      3'd2: op_data = !second_op;
      3'd3: op_data = second_op;
      3'd4: op_data = !second_op;
      3'd5: op_data = 1'b0;
      default: op_data = 1'b0;
    endcase
  end

  // OUTPUT REGISTERS
  // The command lags the state by one cycle, which every partition sees alike.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_req <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_req <= (state != IDLE);
      bist_en <= (state == ENABLE) || (state == MARCH) || (state == DRAIN);
      bist_men <= (state == MARCH) && !gap;
      bist_wen <= (state == MARCH) && !gap && op_write;
      bist_ren <= (state == MARCH) && !gap && !op_write;
      bist_addr <= address;
      bist_data <= op_data;
    end
  end

  // STATUS
  assign running = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail_status <= '0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
      fail_status <= '0;
    end else if (state == DISABLE) begin
      done <= 1'b1;
      fail_status <= fail_q;
    end
  end

endmodule
