// Sample history and error energy sums.
// Sample k is written at address k mod 256 at phase 201 of frame k + 1, after the old word at
// that address is read at phase 200. After the write one squarer goes through the new sample's
// four errors and, once the history has wrapped, the old word's, and the sums take the
// difference eleven clocks later. That sequence and the pass reads run on every clock: a pass
// start reads the pass's eight samples sixteen times over, once for every group of four taps.
module dfe_adapt_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         scan_enable,
  input  logic         running,
  input  logic [7:0]   frame_phase,
  input  logic         write_due,
  input  logic [111:0] sample_word,
  output logic         sample_parity,
  input  logic         pass_start,
  output logic         pass_word_valid,
  output logic [111:0] read_word,
  output logic [23:0]  energy_x,
  output logic [23:0]  energy_y
);

  localparam logic [7:0] PHASE_READ_OLD = 8'd200;
  localparam logic [7:0] PHASE_WRITE = 8'd201;

  logic               phase_event;
  logic               read_old;
  logic               write_new;
  logic               burst_active;
  logic [6:0]         burst_count;
  logic [4:0]         pass_block;
  logic [7:0]         write_pointer;
  logic               history_full;
  logic               ram_enable;
  logic               ram_write;
  logic [7:0]         ram_address;
  logic               read_in_macro;
  logic               read_on_output;
  logic               pass_in_macro;
  logic               pass_on_output;
  logic               energy_active;
  logic [3:0]         energy_step;
  logic signed [7:0]  energy_error;
  logic signed [7:0]  error_held;
  logic               error_new;
  logic               error_y;
  logic signed [15:0] square_full;
  logic [15:0]        square;
  logic               square_new;
  logic               square_y;
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  // the upper 16 bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]       ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_event = enable && running && write_due;
  assign read_old = phase_event && frame_phase == PHASE_READ_OLD;
  assign write_new = phase_event && frame_phase == PHASE_WRITE;

  // pass read burst
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active <= 1'b0;
      burst_count <= '0;
      pass_block <= '0;
    end else if (pass_start) begin
      burst_active <= 1'b1;
      burst_count <= '0;
    end else if (burst_active) begin
      burst_count <= burst_count + 7'd1;
      if (burst_count == 7'd127) begin
        burst_active <= 1'b0;
        pass_block <= pass_block + 5'd1;
      end
    end
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= burst_active || read_old || write_new;
      ram_write <= write_new;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_active) begin
      ram_address <= {pass_block, burst_count[2:0]};
    end else begin
      ram_address <= write_pointer;
    end
  end

  // The write data comes straight from the capture buffer, which holds sample k until frame k + 2.
  dfe_ram_1p_256x128 u_history (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   ({16'd0, sample_word}),
    .read_data    (ram_read_data)
  );

  // The kit's model leaves the output unknown after a clock without chip enable, so the word is
  // registered in the clock after the read whatever the enable does.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_in_macro <= 1'b0;
      read_on_output <= 1'b0;
      pass_in_macro <= 1'b0;
      pass_on_output <= 1'b0;
      pass_word_valid <= 1'b0;
    end else begin
      read_in_macro <= burst_active || read_old;
      read_on_output <= read_in_macro;
      pass_in_macro <= burst_active;
      pass_on_output <= pass_in_macro;
      pass_word_valid <= pass_on_output;
    end
  end

  logic read_clk;

  dfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_on_output),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_read_data[111:0];
  end

  // Energy sequence: steps 0 to 3 take the new errors, 4 to 7 the old ones, 10 updates the sums.
  // It does not wait for the enable, so the sums are current soon after the write even in a stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      energy_active <= 1'b0;
      energy_step <= '0;
    end else if (write_new) begin
      energy_active <= 1'b1;
      energy_step <= '0;
    end else if (energy_active) begin
      energy_step <= energy_step + 4'd1;
      if (energy_step == 4'd10) begin
        energy_active <= 1'b0;
      end
    end
  end

  always_comb begin
    if (energy_step[2]) begin
      energy_error = read_word[8*energy_step[1:0] +: 8];
    end else begin
      energy_error = sample_word[8*energy_step[1:0] +: 8];
    end
  end

  always_ff @(posedge clk) begin
    error_held <= energy_error;
    error_new <= !energy_step[2];
    error_y <= energy_step[1];
  end

  assign square_full = error_held * error_held;

  always_ff @(posedge clk) begin
    square <= square_full;
    square_new <= error_new;
    square_y <= error_y;
  end

  // sum differences, one gate a polarization
  logic delta_clear;
  logic delta_step;
  logic delta_x_clk;
  logic delta_y_clk;

  assign delta_clear = energy_active && energy_step == 4'd0;
  assign delta_step = energy_active && energy_step >= 4'd2 && energy_step <= 4'd9 && (square_new || history_full);

  dfe_clock_gate u_delta_x_gate (
    .clk         (clk),
    .enable      (delta_clear || (delta_step && !square_y)),
    .test_enable (scan_enable),
    .gated_clk   (delta_x_clk)
  );

  dfe_clock_gate u_delta_y_gate (
    .clk         (clk),
    .enable      (delta_clear || (delta_step && square_y)),
    .test_enable (scan_enable),
    .gated_clk   (delta_y_clk)
  );

  always_ff @(posedge delta_x_clk) begin
    if (delta_clear) begin
      delta_x <= '0;
    end else if (square_new) begin
      delta_x <= delta_x + 17'(square);
    end else begin
      delta_x <= delta_x - 17'(square);
    end
  end

  always_ff @(posedge delta_y_clk) begin
    if (delta_clear) begin
      delta_y <= '0;
    end else if (square_new) begin
      delta_y <= delta_y + 17'(square);
    end else begin
      delta_y <= delta_y - 17'(square);
    end
  end

  // running sums and write pointer
  logic sums_due;
  logic sums_clk;

  assign sums_due = energy_active && energy_step == 4'd10;

  dfe_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (rst || sums_due),
    .test_enable (scan_enable),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (rst) begin
      energy_x <= '0;
      energy_y <= '0;
      write_pointer <= '0;
      history_full <= 1'b0;
    end else begin
      energy_x <= energy_x + 24'(delta_x);
      energy_y <= energy_y + 24'(delta_y);
      write_pointer <= write_pointer + 8'd1;
      if (write_pointer == 8'd255) begin
        history_full <= 1'b1;
      end
    end
  end

  assign sample_parity = write_pointer[0];

endmodule
