// Feedback sum and slicer of one output component, the logic inside the decision loop.
// We work on z >>> 3, because the feedback products are multiples of 8 and the three low bits
// of z never carry into the compares. The selected products are compressed once, then each
// threshold adds its offset feedforward term in a last 3:2 stage and a plain adder gives the
// sign, while the threshold-0 pair leaves as z in carry-save form.
module dfe_tile_slicer
  import dfe_pkg::*;
#(
  parameter int WIDTH = 13,
  parameter int PRODUCT_BITS = 8
) (
  input  logic [COMPONENTS-1:0][1:0]                   previous,
  input  logic [COMPONENTS-1:0][3:0][PRODUCT_BITS-1:0] product,
  input  logic [WIDTH-1:0]                             forward_high,
  input  logic [WIDTH-1:0]                             forward_mid,
  input  logic [WIDTH-1:0]                             forward_low,
  output logic [1:0]                                   decision,
  output logic [WIDTH-1:0]                             z_sum,
  output logic [WIDTH-1:0]                             z_carry
);

  logic [COMPONENTS-1:0][PRODUCT_BITS-1:0] chosen;
  logic [COMPONENTS-1:0][WIDTH-1:0] selected;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] feedback_sum;
  logic [WIDTH-1:0] feedback_carry;
  logic [WIDTH-1:0] high_sum;
  logic [WIDTH-1:0] high_carry;
  logic [WIDTH-1:0] low_sum;
  logic [WIDTH-1:0] low_carry;
  logic [WIDTH-1:0] high_total;
  logic [WIDTH-1:0] mid_total;
  logic [WIDTH-1:0] low_total;
  logic above_high;
  logic below_mid;
  logic below_low;

  // product select
  // Written as conditionals so that an unknown decision after reset still selects the zeros
  // held for the first warm-up symbol in a four-state simulation.
  for (genvar i = 0; i < COMPONENTS; i++) begin : select
    assign chosen[i] = previous[i][1] ? (previous[i][0] ? product[i][3] : product[i][2])
                                      : (previous[i][0] ? product[i][1] : product[i][0]);
    assign selected[i] = {{(WIDTH - PRODUCT_BITS){chosen[i][PRODUCT_BITS-1]}}, chosen[i]};
  end

  // feedback sum
  dfe_tile_compressor #(.WIDTH(WIDTH)) feedback_first (
    .a(selected[0]),
    .b(selected[1]),
    .c(selected[2]),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  dfe_tile_compressor #(.WIDTH(WIDTH)) feedback_second (
    .a(partial_sum),
    .b(partial_carry),
    .c(selected[3]),
    .sum(feedback_sum),
    .carry(feedback_carry)
  );

  // one term per threshold
  dfe_tile_compressor #(.WIDTH(WIDTH)) threshold_high (
    .a(feedback_sum),
    .b(feedback_carry),
    .c(forward_high),
    .sum(high_sum),
    .carry(high_carry)
  );

  dfe_tile_compressor #(.WIDTH(WIDTH)) threshold_mid (
    .a(feedback_sum),
    .b(feedback_carry),
    .c(forward_mid),
    .sum(z_sum),
    .carry(z_carry)
  );

  dfe_tile_compressor #(.WIDTH(WIDTH)) threshold_low (
    .a(feedback_sum),
    .b(feedback_carry),
    .c(forward_low),
    .sum(low_sum),
    .carry(low_carry)
  );

  // compare signs
  assign high_total = high_sum + high_carry;
  assign mid_total = z_sum + z_carry;
  assign low_total = low_sum + low_carry;

  assign above_high = !high_total[WIDTH-1];
  assign below_mid = mid_total[WIDTH-1];
  assign below_low = low_total[WIDTH-1];

  assign decision = {below_mid, above_high | below_low};

endmodule
