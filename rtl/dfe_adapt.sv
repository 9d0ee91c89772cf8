// Decimated LMS adaptation of the shared tap set.
// After a reset we write the 64 accumulators with their initial values, read them back, round
// them and commit the first set, on every clock. From frame 9 on, every eighth frame starts a
// pass at phase 0 that runs on every clock: the gradient unit streams the last eight samples
// from the history, each accumulator takes its noise-weighted gradient and its rounded value
// goes to the next set, which is committed at phase 240. Register accesses use the accumulator
// macro in between.
module dfe_adapt (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         scan_enable,
  input  logic         running,
  input  logic         frame_start,
  input  logic [7:0]   frame_phase,
  input  logic [7:0]   sample_valid,
  input  logic [223:0] sample_data,
  input  logic         adapt_en,
  input  logic [3:0]   step_shift,
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [5:0]   acc_index,
  input  logic [27:0]  acc_wdata,
  output logic         acc_done,
  output logic [27:0]  acc_rdata,
  output logic         init_done,
  output logic [383:0] tap_set,
  output logic [31:0]  tap_updates,
  output logic [23:0]  noise_x,
  output logic [23:0]  noise_y
);

  localparam int TAPS = 64;
  localparam int TAP_BITS = 6;
  localparam int ACC_BITS = 28;

  // initialization writes, reads and commit
  localparam logic [7:0] INIT_READ_FIRST = 8'd64;
  localparam logic [7:0] INIT_READ_END = 8'd128;
  localparam logic [7:0] INIT_COMMIT = 8'd131;

  // Pass schedule in clocks after the pass start. Tap j is read at 11 + 2j and written back at
  // 16 + 2j, and its gradient is scaled at 13 + 2j, after its group of four left the gradient
  // unit at 8(j div 4) + 12.
  localparam logic [7:0] PASS_READ_FIRST = 8'd11;
  localparam logic [7:0] PASS_READ_LAST = 8'd137;
  localparam logic [7:0] PASS_SCALE_FIRST = 8'd13;
  localparam logic [7:0] PASS_SCALE_LAST = 8'd139;
  localparam logic [7:0] PASS_LAST = 8'd143;

  localparam logic [7:0] PHASE_COMMIT = 8'd240;

  localparam logic [1:0] SOURCE_INIT = 2'd0;
  localparam logic [1:0] SOURCE_PASS = 2'd1;
  localparam logic [1:0] SOURCE_REGISTER = 2'd2;

  logic [2:0]          frame_low;
  logic [3:0]          frames_seen;
  logic                pass_start;
  logic                write_due;
  logic                pass_running;
  logic [7:0]          pass_step;
  logic                commit_pending;
  logic                init_running;
  logic [7:0]          init_count;
  logic                init_write;
  logic                init_read;
  logic                init_commit;
  logic                pass_commit;
  logic                commit_phase;
  logic                pass_read;
  logic [5:0]          read_tap;
  logic                scale_valid;
  logic [1:0]          scale_unit;
  logic                scale_feedback;
  logic                register_busy;
  logic                register_grant;
  logic                ram_enable;
  logic                ram_write;
  logic [5:0]          ram_address;
  logic [ACC_BITS-1:0] ram_write_data;
  logic [ACC_BITS-1:0] ram_read_data;
  logic                tag_operation_valid;
  logic                tag_operation_read;
  logic [1:0]          tag_operation_source;
  logic [5:0]          tag_operation_index;
  logic                tag_output_valid;
  logic                tag_output_read;
  logic [1:0]          tag_output_source;
  logic [5:0]          tag_output_index;
  logic                tag_word_valid;
  logic                tag_word_read;
  logic [1:0]          tag_word_source;
  logic [5:0]          tag_word_index;
  logic [ACC_BITS-1:0] acc_word;
  logic                init_readback;
  logic                pass_update;
  logic signed [32:0]  difference;
  logic                difference_valid;
  logic [5:0]          difference_index;
  logic [ACC_BITS-1:0] updated_value;
  logic                updated_valid;
  logic [5:0]          updated_index;
  logic                next_write;
  logic [5:0]          next_index;
  logic [ACC_BITS-1:0] next_value;
  logic [TAP_BITS-1:0] next_rounded;
  logic [383:0]        next_set;
  logic                set_commit;
  logic                sample_parity;
  logic [111:0]        sample_word;
  logic                pass_word_valid;
  logic [111:0]        read_word;
  logic signed [32:0]  gradient_scaled;

  // Round half away from zero, 22 fraction bits, then saturate to six bits. Only +32 can overflow.
  function automatic logic [TAP_BITS-1:0] round_tap(input logic [ACC_BITS-1:0] value);
    logic [7:0] halves;
    halves = {value[27], value[27:21]} + 8'(!value[27] || (|value[20:0]));
    if (halves == 8'd64) begin
      return 6'd31;
    end
    return halves[6:1];
  endfunction

  function automatic logic [ACC_BITS-1:0] saturate(input logic signed [32:0] value);
    if (value > 33'sd134217727) begin
      return 28'h7ffffff;
    end else if (value < -33'sd134217728) begin
      return 28'h8000000;
    end
    return value[27:0];
  endfunction

  function automatic logic [ACC_BITS-1:0] initial_value(input logic [5:0] index);
    if (index == 6'd16 || index == 6'd21 || index == 6'd26 || index == 6'd31) begin
      return 28'h4000000;
    end
    return '0;
  endfunction

  // At a frame start, frame_low is the new frame's number mod 8 and frames_seen its number up to 15.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_low <= '0;
      frames_seen <= '0;
    end else if (frame_start) begin
      frame_low <= frame_low + 3'd1;
      if (frames_seen != 4'd15) begin
        frames_seen <= frames_seen + 4'd1;
      end
    end
  end

  // passes from frame 9, history writes from frame 1
  assign pass_start = frame_start && running && frame_low == 3'd1 && frames_seen >= 4'd9;
  assign write_due = frames_seen >= 4'd2;

  // sample capture and history
  dfe_adapt_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .scan_enable  (scan_enable),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .read_parity  (sample_parity),
    .sample_word  (sample_word)
  );

  dfe_adapt_history u_history (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .scan_enable     (scan_enable),
    .running         (running),
    .frame_phase     (frame_phase),
    .write_due       (write_due),
    .sample_word     (sample_word),
    .sample_parity   (sample_parity),
    .pass_start      (pass_start),
    .pass_word_valid (pass_word_valid),
    .read_word       (read_word),
    .energy_x        (noise_x),
    .energy_y        (noise_y)
  );

  // pass sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_running <= 1'b0;
      pass_step <= '0;
    end else if (pass_start) begin
      pass_running <= 1'b1;
      pass_step <= '0;
    end else if (pass_running) begin
      pass_step <= pass_step + 8'd1;
      if (pass_step == PASS_LAST) begin
        pass_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (pass_start) begin
      commit_pending <= 1'b1;
    end else if (commit_phase) begin
      commit_pending <= 1'b0;
    end
  end

  assign pass_read = pass_running && pass_step >= PASS_READ_FIRST && pass_step <= PASS_READ_LAST && pass_step[0];
  assign read_tap = 6'((pass_step - PASS_READ_FIRST) >> 1);
  assign scale_valid = pass_running && pass_step >= PASS_SCALE_FIRST && pass_step <= PASS_SCALE_LAST && pass_step[0];
  assign scale_unit = 2'((pass_step - PASS_SCALE_FIRST) >> 1);
  assign scale_feedback = pass_step >= PASS_SCALE_FIRST + 8'd96;

  dfe_adapt_gradient u_gradient (
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (scan_enable),
    .pass_start      (pass_start),
    .adapt_en        (adapt_en),
    .step_shift      (step_shift),
    .energy_x        (noise_x),
    .energy_y        (noise_y),
    .word_valid      (pass_word_valid),
    .word            (read_word),
    .scale_valid     (scale_valid),
    .scale_unit      (scale_unit),
    .scale_feedback  (scale_feedback),
    .gradient_scaled (gradient_scaled)
  );

  // initialization sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      init_running <= 1'b1;
      init_count <= '0;
    end else if (init_running) begin
      init_count <= init_count + 8'd1;
      if (init_commit) begin
        init_running <= 1'b0;
      end
    end
  end

  assign init_write = init_running && init_count < INIT_READ_FIRST;
  assign init_read = init_running && init_count >= INIT_READ_FIRST && init_count < INIT_READ_END;
  assign init_commit = init_running && init_count == INIT_COMMIT;

  // register accesses wait while the initialization or a pass holds the macro
  assign register_grant = acc_req && !register_busy && !init_running && !pass_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_busy <= 1'b0;
    end else if (register_grant) begin
      register_busy <= 1'b1;
    end else if (acc_done) begin
      register_busy <= 1'b0;
    end
  end

  // accumulator macro inputs, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= init_write || init_read || pass_read || updated_valid || register_grant;
      ram_write <= init_write || updated_valid || (register_grant && acc_write);
    end
  end

  always_ff @(posedge clk) begin
    if (init_running) begin
      ram_address <= init_count[5:0];
      ram_write_data <= initial_value(init_count[5:0]);
    end else if (pass_read) begin
      ram_address <= read_tap;
    end else if (updated_valid) begin
      ram_address <= updated_index;
      ram_write_data <= updated_value;
    end else begin
      ram_address <= acc_index;
      ram_write_data <= acc_wdata;
    end
  end

  dfe_ram_1p_64x28 u_accumulators (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Every operation carries a tag through the macro cycle and the output cycle to the clock in
  // which its word is registered. The word is taken in the output cycle whatever comes next,
  // since the kit's model of the macro does not hold its output without chip enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_operation_valid <= 1'b0;
      tag_output_valid <= 1'b0;
      tag_word_valid <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      tag_operation_valid <= init_write || init_read || pass_read || updated_valid || register_grant;
      tag_output_valid <= tag_operation_valid;
      tag_word_valid <= tag_output_valid;
      acc_done <= tag_output_valid && tag_output_source == SOURCE_REGISTER;
    end
  end

  always_ff @(posedge clk) begin
    tag_operation_read <= init_read || pass_read || (register_grant && !acc_write);
    if (init_running) begin
      tag_operation_source <= SOURCE_INIT;
      tag_operation_index <= init_count[5:0];
    end else if (pass_running) begin
      tag_operation_source <= SOURCE_PASS;
      tag_operation_index <= read_tap;
    end else begin
      tag_operation_source <= SOURCE_REGISTER;
      tag_operation_index <= acc_index;
    end
    tag_output_read <= tag_operation_read;
    tag_output_source <= tag_operation_source;
    tag_output_index <= tag_operation_index;
    tag_word_read <= tag_output_read;
    tag_word_source <= tag_output_source;
    tag_word_index <= tag_output_index;
  end

  logic word_clk;

  dfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tag_output_valid && tag_output_read),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    acc_word <= ram_read_data;
  end

  assign acc_rdata = acc_word;
  assign init_readback = tag_word_valid && tag_word_read && tag_word_source == SOURCE_INIT;
  assign pass_update = tag_word_valid && tag_word_read && tag_word_source == SOURCE_PASS;

  // accumulator update: subtract, then saturate, then write back
  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      updated_valid <= 1'b0;
    end else begin
      difference_valid <= pass_update;
      updated_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference <= 33'($signed(acc_word)) - gradient_scaled;
    difference_index <= tag_word_index;
    updated_value <= saturate(difference);
    updated_index <= difference_index;
  end

  // next set, rounded as each accumulator is written or read back
  always_comb begin
    next_write = 1'b1;
    if (init_readback) begin
      next_index = tag_word_index;
      next_value = acc_word;
    end else if (updated_valid) begin
      next_index = updated_index;
      next_value = updated_value;
    end else begin
      next_write = register_grant && acc_write;
      next_index = acc_index;
      next_value = acc_wdata;
    end
  end

  assign next_rounded = round_tap(next_value);

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_next_tap
    logic                tap_clk;
    logic [TAP_BITS-1:0] tap_value;

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_write && next_index == 6'(tap)),
      .test_enable (scan_enable),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_value <= next_rounded;
    end

    assign next_set[TAP_BITS*tap +: TAP_BITS] = tap_value;
  end

  // The pass commit lands one clock after the enabled cycle at phase 240, to keep the phase
  // decode off the 400 enables. Phases 241 to 251 carry no tap window.
  assign commit_phase = commit_pending && enable && running && frame_phase == PHASE_COMMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_commit <= 1'b0;
    end else begin
      pass_commit <= commit_phase;
    end
  end

  assign set_commit = init_commit || pass_commit;

  // commit count
  logic count_clk;

  dfe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || set_commit),
    .test_enable (scan_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      tap_updates <= '0;
      init_done <= 1'b0;
    end else begin
      tap_updates <= tap_updates + 32'd1;
      if (init_commit) begin
        init_done <= 1'b1;
      end
    end
  end

  // The set needs no reset, since the initial commit comes long before the engine can start.
  logic set_clk;

  dfe_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_commit),
    .test_enable (scan_enable),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    tap_set <= next_set;
  end

endmodule
