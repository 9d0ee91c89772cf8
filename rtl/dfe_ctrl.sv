// Register file and the clk side of the register port.
// The request level from reg_clk is synchronized, and the agent takes the address, write flag
// and data in the clock in which it sees the level high with its own acknowledge low, as long
// as reg_rst_n is not asserted. It then performs the access, waiting for the adaptation on
// ACC_DATA, and raises its acknowledge with the read data held until the level falls.
module dfe_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_rst_on_clk,
  input  logic         rst_on_reg_clk,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         ready,
  input  logic         running,
  input  logic         overflow_event,
  input  logic         row_accepted,
  input  logic         row_sent,
  input  logic         stall,
  input  logic [7:0]   occupancy,
  input  logic [31:0]  tap_updates,
  input  logic [23:0]  noise_x,
  input  logic [23:0]  noise_y,
  input  logic [383:0] tap_set,
  output logic         acc_req,
  output logic         acc_write,
  output logic [5:0]   acc_index,
  output logic [27:0]  acc_wdata,
  input  logic         acc_done,
  input  logic [27:0]  acc_rdata,
  output logic         adapt_en,
  output logic [3:0]   step_shift,
  output logic [4:0]   start_rows
);

  // word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_ROWS_IN = 6'h03;
  localparam logic [5:0] WORD_ROWS_OUT = 6'h04;
  localparam logic [5:0] WORD_STALLS = 6'h05;
  localparam logic [5:0] WORD_TAP_UPDATES = 6'h06;
  localparam logic [5:0] WORD_NOISE_X = 6'h07;
  localparam logic [5:0] WORD_NOISE_Y = 6'h08;
  localparam logic [5:0] WORD_ACC_INDEX = 6'h09;
  localparam logic [5:0] WORD_ACC_DATA = 6'h0a;
  localparam logic [5:0] WORD_OCCUPANCY = 6'h0b;
  localparam logic [5:0] WORD_LOW_WATER = 6'h0c;
  localparam logic [5:0] WORD_TAP_SET_FIRST = 6'h10;
  localparam logic [5:0] WORD_TAP_SET_LAST = 6'h1b;

  localparam logic [31:0] BLOCK_ID = 32'h44464531;

  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_EXECUTE,
    AGENT_ACCUMULATOR,
    AGENT_ACKNOWLEDGE
  } agent_state_t;

  logic         request_level;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         request_sync;
  logic         request_taken;
  logic         acknowledge_level;
  logic [31:0]  response_data;
  agent_state_t agent_state;
  logic         command_write;
  // address bits [1:0] and data bits [31:28] are never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   command_address;
  logic [31:0]  command_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]   command_word;
  logic         request_dropped;
  logic         register_write;
  logic [4:0]   start_rows_field;
  logic         overflow;
  logic [31:0]  rows_in;
  logic [31:0]  rows_out;
  logic [31:0]  stalls;
  logic         low_water_load;
  logic [7:0]   low_water;
  logic [31:0]  read_value;

  // reg_clk side
  dfe_ctrl_port u_port (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .engine_rst        (rst_on_reg_clk),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data)
  );

  // This synchronizer has no reset because it follows the level in every clock, so a request
  // that was raised before rst is taken in the first clock after the reset ends.
  dfe_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // No level is taken while reg_rst_on_clk is high, so a level left over from power-up never
  // starts an access. This copy of reg_rst_n rises two clk edges after the pin falls, long
  // before the port's own synchronizer clears the level, and falls only after it is cleared.
  assign request_taken = agent_state == AGENT_IDLE && request_sync && !reg_rst_on_clk;

  // agent
  always_ff @(posedge clk) begin
    if (rst) begin
      agent_state <= AGENT_IDLE;
      acknowledge_level <= 1'b0;
      acc_req <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      case (agent_state)
        AGENT_IDLE: begin
          if (request_taken) begin
            agent_state <= AGENT_EXECUTE;
          end
        end
        AGENT_EXECUTE: begin
          if (command_word == WORD_ACC_DATA) begin
            acc_req <= 1'b1;
            request_dropped <= 1'b0;
            agent_state <= AGENT_ACCUMULATOR;
          end else begin
            acknowledge_level <= 1'b1;
            agent_state <= AGENT_ACKNOWLEDGE;
          end
        end
        AGENT_ACCUMULATOR: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          // A level that fell while we waited was cleared by reg_rst, and the port may already
          // have raised it again for a new request, so this access is finished without an acknowledge.
          if (acc_done) begin
            acc_req <= 1'b0;
            if (request_dropped || !request_sync) begin
              agent_state <= AGENT_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              agent_state <= AGENT_ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            agent_state <= AGENT_IDLE;
          end
        end
      endcase
    end
  end

  // The fields are taken only behind the synchronized level, as a qualified crossing.
  always_ff @(posedge clk) begin
    if (request_taken) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  assign command_word = command_address[7:2];
  assign register_write = agent_state == AGENT_EXECUTE && command_write;

  // read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (agent_state == AGENT_EXECUTE) begin
      response_data <= read_value;
    end else if (agent_state == AGENT_ACCUMULATOR && acc_done) begin
      response_data <= {{4{acc_rdata[27]}}, acc_rdata};
    end
  end

  // CONTROL and ACC_INDEX
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_en <= 1'b1;
      step_shift <= 4'd8;
      start_rows_field <= 5'd4;
      acc_index <= '0;
    end else if (register_write) begin
      if (command_word == WORD_CONTROL) begin
        adapt_en <= command_data[0];
        step_shift <= command_data[7:4];
        start_rows_field <= command_data[12:8];
      end
      if (command_word == WORD_ACC_INDEX) begin
        acc_index <= command_data[5:0];
      end
    end
  end

  assign acc_write = command_write;
  assign acc_wdata = command_data[27:0];

  always_comb begin
    if (start_rows_field == 5'd0) begin
      start_rows = 5'd1;
    end else if (start_rows_field > 5'd21) begin
      start_rows = 5'd21;
    end else begin
      start_rows = start_rows_field;
    end
  end

  // OVERFLOW, kept set by a drop in the cycle of a clearing write
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (overflow_event) begin
      overflow <= 1'b1;
    end else if (register_write && command_word == WORD_STATUS && command_data[2]) begin
      overflow <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_in <= '0;
      rows_out <= '0;
      stalls <= '0;
    end else begin
      if (row_accepted) begin
        rows_in <= rows_in + 32'd1;
      end
      if (row_sent) begin
        rows_out <= rows_out + 32'd1;
      end
      if (stall) begin
        stalls <= stalls + 32'd1;
      end
    end
  end

  // LOW_WATER
  // It follows the occupancy until the engine starts, so the minimum begins with the
  // occupancy at the start.
  assign low_water_load = !running || (register_write && command_word == WORD_LOW_WATER);

  always_ff @(posedge clk) begin
    if (rst) begin
      low_water <= '0;
    end else if (low_water_load || occupancy < low_water) begin
      low_water <= occupancy;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (command_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CONTROL: read_value = {19'd0, start_rows_field, step_shift, 3'd0, adapt_en};
      WORD_STATUS: read_value = {29'd0, overflow, running, ready};
      WORD_ROWS_IN: read_value = rows_in;
      WORD_ROWS_OUT: read_value = rows_out;
      WORD_STALLS: read_value = stalls;
      WORD_TAP_UPDATES: read_value = tap_updates;
      WORD_NOISE_X: read_value = {8'd0, noise_x};
      WORD_NOISE_Y: read_value = {8'd0, noise_y};
      WORD_ACC_INDEX: read_value = {26'd0, acc_index};
      WORD_OCCUPANCY: read_value = {24'd0, occupancy};
      WORD_LOW_WATER: read_value = {24'd0, low_water};
      default: begin
        if (command_word >= WORD_TAP_SET_FIRST && command_word <= WORD_TAP_SET_LAST) begin
          read_value = tap_set[32*(command_word - WORD_TAP_SET_FIRST) +: 32];
        end
      end
    endcase
  end

endmodule
