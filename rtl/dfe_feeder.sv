// Feeder: frame counter, started flags, the global enable, and the row and tap buses.
// The frame phase moves only in enabled cycles. Each slot's row is read two cycles ahead and
// loaded into the bus register one cycle ahead, and the enable drops for a slot whose row was not
// written at least two edges before that load. The read address and bus register never stop, so
// a stalled slot's row is read again every cycle.
module dfe_feeder (
  input  logic         clk,
  input  logic         rst,

  // input buffer
  input  logic         ready,
  input  logic [7:0]   write_count,
  output logic [7:0]   oldest_row,
  output logic         oldest_release,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [383:0] read_data,

  // configuration and committed taps
  input  logic [4:0]   start_rows,
  input  logic [383:0] tap_set,

  // engine control
  output logic         enable,
  output logic         running,
  output logic         frame_start,
  output logic [7:0]   frame_phase,

  // row bus
  output logic [383:0] row_data,
  output logic [7:0]   row_load,
  output logic [7:0]   row_start,
  output logic [7:0]   row_next,

  // tap bus
  output logic [95:0]  tap_data,
  output logic [1:0]   tap_beat,
  output logic [7:0]   tap_load
);

  import dfe_pkg::*;

  localparam logic [7:0] FIRST_PHASE = 8'(FRAME_CYCLES - TAP_BEATS);

  // from a sub-block's last row to the warm-up row of the chain's next sub-block
  localparam logic [7:0] CHAIN_ROW_STEP = 8'(CHAINS * ROWS_PER_SUBBLOCK - ROWS_PER_SUBBLOCK);

  // An even phase p is slot (p - 34c) / 16 of chain c = p[3:1], since 34c = 2c mod 16.
  function automatic logic [3:0] slot_number(input logic [3:0] phase_high, input logic [2:0] chain);
    return phase_high - {chain, 1'b0};
  endfunction

  // start threshold
  logic [4:0] start_threshold;
  logic       start_now;
  logic       running_next;

  always_ff @(posedge clk) begin
    if (start_rows == 5'd0) begin
      start_threshold <= 5'd1;
    end else if (start_rows > 5'(MAX_START_ROWS)) begin
      start_threshold <= 5'(MAX_START_ROWS);
    end else begin
      start_threshold <= start_rows;
    end
  end

  assign start_now = ~running & ready & (write_count >= {3'd0, start_threshold});
  assign running_next = running | start_now;

  // schedule state, frozen with the engine
  logic [7:0] started;
  logic [7:0] next_row [CHAINS];
  logic [2:0] oldest_chain;
  logic       slot_valid;
  logic [2:0] slot_chain;
  logic [3:0] slot_index;
  logic       slot_runs;
  logic [7:0] slot_row;
  logic [7:0] slot_row_next;

  assign slot_runs = enable & slot_valid;
  assign slot_row = next_row[slot_chain];
  assign slot_row_next = slot_row + ((slot_index == 4'd15) ? CHAIN_ROW_STEP : 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      frame_phase <= FIRST_PHASE;
    end else begin
      if (start_now) begin
        running <= 1'b1;
      end
      if (enable) begin
        frame_phase <= frame_phase + 8'd1;
      end
    end
  end

  // Each chain's counter holds the row of its next slot, starting at the warm-up row 15c - 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
      for (int c = 0; c < CHAINS; c++) begin
        next_row[c] <= 8'(ROWS_PER_SUBBLOCK * c - 1);
      end
    end else if (slot_runs) begin
      if (slot_index == 4'd0) begin
        started[slot_chain] <= 1'b1;
      end
      next_row[slot_chain] <= slot_row_next;
    end
  end

  // The oldest row still to be read belongs to the oldest running sub-block. After that
  // sub-block's last slot it jumps to the next chain's pending row, 13 or 14 rows on. The
  // oldest row's own slot is its last read, and oldest_release marks the cycle in which it
  // runs: the row bus register has taken the row, and the edge ending the cycle frees its
  // address.
  assign oldest_release = slot_runs && slot_chain == oldest_chain && slot_index != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_row <= 8'd0;
      oldest_chain <= 3'd0;
    end else if (oldest_release) begin
      if (slot_index == 4'd15) begin
        oldest_row <= next_row[oldest_chain + 3'd1];
        oldest_chain <= oldest_chain + 3'd1;
      end else begin
        oldest_row <= oldest_row + 8'd1;
      end
    end
  end

  // slot of the next cycle
  logic [7:0] phase_next;
  logic [2:0] next_chain;
  logic [3:0] next_index;
  logic       next_slot;

  assign phase_next = frame_phase + {7'd0, enable};
  assign next_chain = phase_next[3:1];
  assign next_index = slot_number(phase_next[7:4], next_chain);
  assign next_slot = running_next & ~phase_next[0] & (started[next_chain] | next_index == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_chain <= 3'd0;
      slot_index <= 4'd0;
      row_load <= '0;
      row_start <= '0;
      row_next <= '0;
    end else begin
      slot_valid <= next_slot;
      slot_chain <= next_chain;
      slot_index <= next_index;
      for (int c = 0; c < CHAINS; c++) begin
        row_load[c] <= next_slot && next_chain == 3'(c);
        row_start[c] <= next_slot && next_chain == 3'(c) && next_index == 4'd0;
        row_next[c] <= next_slot && next_chain == 3'(c + 1) && next_index == 4'd1 && started[c];
      end
    end
  end

  // read target
  // The target is the first even phase from the next cycle on, that is the slot whose row the
  // bus register loads at the edge after next.
  logic [7:1] target_phase;
  logic [2:0] target_chain;
  logic [3:0] target_index;
  logic       target_slot;
  logic       target_zero;
  logic [7:0] target_row;
  logic [7:0] target_margin;
  logic       target_slot_q;
  logic       target_present_q;
  logic       target_zero_q;
  logic       enable_next;

  assign target_chain = target_phase[3:1];
  assign target_index = slot_number(target_phase[7:4], target_chain);
  assign target_slot = started[target_chain] | target_index == 4'd0;
  assign target_zero = target_chain == 3'd0 && target_index == 4'd0 && !started[0];
  assign target_row = next_row[target_chain];
  assign target_margin = write_count - target_row - 8'd1;

  assign read_enable = target_slot & ~target_zero;
  assign read_address = target_row[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      target_phase <= FIRST_PHASE[7:1];
      target_slot_q <= 1'b0;
      target_present_q <= 1'b0;
      target_zero_q <= 1'b0;
    end else begin
      target_phase <= phase_next[7:1] + {6'd0, phase_next[0] | enable_next};
      target_slot_q <= target_slot;
      target_present_q <= target_zero | target_margin < 8'(BUFFER_ROWS);
      target_zero_q <= target_zero;
    end
  end

  // enable
  // The next cycle either holds the registered target or follows a slot that has just run, whose
  // row is present as well.
  assign enable_next = start_now | (running & (~target_slot_q | target_present_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  assign frame_start = enable & frame_phase == 8'd0;

  // row bus register, never frozen
  always_ff @(posedge clk) begin
    row_data <= target_zero_q ? '0 : read_data;
  end

  // tap bus
  // Chain c takes beat b in phase 34c - 4 + b.
  logic [7:0] in_window;
  logic [1:0] beat_in_window [CHAINS];
  logic [1:0] window_beat;

  for (genvar c = 0; c < CHAINS; c++) begin : g_window
    logic [7:0] distance;

    assign distance = phase_next - 8'(CHAIN_OFFSET * c + FRAME_CYCLES - TAP_BEATS);
    assign in_window[c] = distance < 8'(TAP_BEATS);
    assign beat_in_window[c] = distance[1:0];
  end

  always_comb begin
    window_beat = 2'd0;
    for (int c = 0; c < CHAINS; c++) begin
      window_beat = window_beat | (beat_in_window[c] & {2{in_window[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_load <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        tap_load[c] <= running_next && in_window[c];
      end
    end
  end

  // Outside the windows the bus rests on beat 0, which changes only at a commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_beat <= 2'd0;
    end else begin
      tap_beat <= window_beat;
    end
  end

  always_ff @(posedge clk) begin
    tap_data <= tap_set[TAP_BEAT_BITS * window_beat +: TAP_BEAT_BITS];
  end

endmodule
