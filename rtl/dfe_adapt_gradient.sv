// Gradient of one update pass, four taps at a time.
// The taps are taken in groups of four consecutive indices, which share one lag and one output
// component, so every sample word feeds the group's four multipliers with one weighted error
// and one input component each. The eight samples of a pass are streamed from the history once
// for every group, and a group's four sums are held while the accumulators take them one tap
// every two clocks, scaled by the step size.
module dfe_adapt_gradient (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic               pass_start,
  input  logic               adapt_en,
  input  logic [3:0]         step_shift,
  input  logic [23:0]        energy_x,
  input  logic [23:0]        energy_y,
  input  logic               word_valid,
  input  logic [111:0]       word,
  input  logic               scale_valid,
  input  logic [1:0]         scale_unit,
  input  logic               scale_feedback,
  output logic signed [32:0] gradient_scaled
);

  localparam int UNITS = 4;

  logic [1:0]         shift_x;
  logic [1:0]         shift_y;
  logic               adapt_active;
  logic [3:0]         step;
  logic [6:0]         word_count;
  logic [1:0]         lag;
  logic [1:0]         output_index;
  logic signed [7:0]  error;
  logic signed [5:0]  regressor [UNITS];
  logic signed [7:0]  operand_error;
  logic signed [5:0]  operand_value [UNITS];
  logic               operand_valid;
  logic               operand_last;
  logic signed [10:0] product_high [UNITS];
  logic signed [10:0] product_low [UNITS];
  logic               product_valid;
  logic               product_last;
  logic signed [16:0] sum_next [UNITS];
  logic signed [16:0] sum [UNITS];
  logic signed [16:0] finished [UNITS];

  function automatic logic [1:0] noise_shift(input logic [23:0] own, input logic [23:0] other);
    logic [26:0] own_wide;
    own_wide = 27'(own);
    if (own_wide <= {2'b00, other, 1'b0}) begin
      return 2'd0;
    end else if (own_wide <= {1'b0, other, 2'b00}) begin
      return 2'd1;
    end else if (own_wide <= {other, 3'b000}) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // A decision {negative, outer} enters as -3, -1, +1 or +3, and the factor 8 is put back by the shift.
  function automatic logic signed [5:0] decision_value(input logic [1:0] code);
    logic signed [5:0] magnitude;
    magnitude = code[0] ? 6'sd3 : 6'sd1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // pass settings
  always_ff @(posedge clk) begin
    if (pass_start) begin
      shift_x <= noise_shift(energy_x, energy_y);
      shift_y <= noise_shift(energy_y, energy_x);
      adapt_active <= adapt_en;
      step <= step_shift;
    end
  end

  // word count, with the group {lag, output} in bits [6:3] and the sample in bits [2:0]
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      word_count <= '0;
    end else if (word_valid) begin
      word_count <= word_count + 7'd1;
    end
  end

  assign lag = word_count[6:5];
  assign output_index = word_count[4:3];

  // operands
  always_comb begin
    error = word[8*output_index +: 8];
    if (output_index[1]) begin
      error = error >>> shift_y;
    end else begin
      error = error >>> shift_x;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      case (lag)
        2'd0: regressor[unit] = word[32 + 6*unit +: 6];
        2'd1: regressor[unit] = word[56 + 6*unit +: 6];
        2'd2: regressor[unit] = word[80 + 6*unit +: 6];
        default: regressor[unit] = decision_value(word[104 + 2*unit +: 2]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    operand_error <= error;
    for (int unit = 0; unit < UNITS; unit++) begin
      operand_value[unit] <= regressor[unit];
    end
    operand_last <= word_count[2:0] == 3'd7;
  end

  // Each product is kept as two partial products, on the upper and lower three bits of the
  // input component, and they are added with the sum in the next clock to keep both stages short.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      product_high[unit] <= operand_error * $signed(operand_value[unit][5:3]);
      product_low[unit] <= operand_error * $signed({1'b0, operand_value[unit][2:0]});
    end
    product_last <= operand_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= word_valid;
      product_valid <= operand_valid;
    end
  end

  // sums over the eight samples, cleared after the last one of a group
  logic sum_clk;
  logic finished_clk;
  logic scaled_clk;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      sum_next[unit] = sum[unit] + (17'(product_high[unit]) <<< 3) + 17'(product_low[unit]);
    end
  end

  // The pass start comes from the engine enable through the frame decode, so this gate's
  // enable arrives later than the others in the adaptation.
  dfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pass_start || product_valid),
    .test_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (pass_start || product_last) begin
        sum[unit] <= '0;
      end else begin
        sum[unit] <= sum_next[unit];
      end
    end
  end

  dfe_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (product_valid && product_last),
    .test_enable (scan_enable),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      finished[unit] <= sum_next[unit];
    end
  end

  // Step size. A pass with ADAPT_EN low leaves every accumulator as it is.
  dfe_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_enable),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (adapt_active) begin
      gradient_scaled <= 33'(finished[scale_unit]) <<< (scale_feedback ? 5'(step) + 5'd3 : 5'(step));
    end else begin
      gradient_scaled <= '0;
    end
  end

endmodule
