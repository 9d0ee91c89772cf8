// One feedforward tap: its next and active 4x4 weights, 16 products and four row sums.
// The symbol arrives as radix-4 Booth digits, so each 6x6 product is three partial products
// and their correction bits, compressed and added in one stage. The row sums of four products
// follow in the next stage. The two weight banks have no hold mux, because the tile gates each
// of their clocks to rise only on a load.
module dfe_tile_matrix
  import dfe_pkg::*;
#(
  parameter int DIGITS = SAMPLE_BITS / 2,
  parameter int PRODUCT_BITS = 2 * TAP_BITS,
  parameter int ROW_SUM_BITS = PRODUCT_BITS + 2
) (
  input  logic                                    clk,
  input  logic                                    store_clk,
  input  logic                                    switch_clk,
  input  logic [TAP_BEAT_BITS-1:0]                tap_data,
  input  logic [COMPONENTS-1:0][DIGITS-1:0][2:0]  digit,
  output logic [COMPONENTS-1:0][ROW_SUM_BITS-1:0] row_sum
);

  logic [TAP_BEAT_BITS-1:0] next_weights;
  logic [TAP_BEAT_BITS-1:0] weights;
  logic [COMPONENTS-1:0][COMPONENTS-1:0][PRODUCT_BITS-1:0] product;

  // next and active weights
  always_ff @(posedge store_clk) begin
    next_weights <= tap_data;
  end

  always_ff @(posedge switch_clk) begin
    weights <= next_weights;
  end

  // products
  for (genvar o = 0; o < COMPONENTS; o++) begin : output_component
    for (genvar i = 0; i < COMPONENTS; i++) begin : input_component
      logic [TAP_BITS-1:0] weight;
      logic [PRODUCT_BITS-1:0] partial [DIGITS];
      logic [PRODUCT_BITS-1:0] correction;
      logic [PRODUCT_BITS-1:0] first_sum;
      logic [PRODUCT_BITS-1:0] first_carry;
      logic [PRODUCT_BITS-1:0] second_sum;
      logic [PRODUCT_BITS-1:0] second_carry;

      assign weight = weights[TAP_BITS * (COMPONENTS * o + i) +: TAP_BITS];

      // Partial product k is the weight times digit k, inverted for a negative digit. The
      // missing +1 of that negation is added as a correction bit at the digit's position.
      for (genvar k = 0; k < DIGITS; k++) begin : digit_product
        logic [TAP_BITS:0] magnitude;
        logic [TAP_BITS:0] signed_magnitude;
        logic [PRODUCT_BITS-1:0] extended;

        assign magnitude = digit[i][k][0] ? {weight[TAP_BITS-1], weight}
                         : digit[i][k][1] ? {weight, 1'b0}
                         : '0;
        assign signed_magnitude = magnitude ^ {(TAP_BITS + 1){digit[i][k][2]}};
        assign extended = {{(PRODUCT_BITS - TAP_BITS - 1){signed_magnitude[TAP_BITS]}}, signed_magnitude};
        assign partial[k] = extended << (2 * k);
        assign correction[2 * k] = digit[i][k][2];
        assign correction[2 * k + 1] = 1'b0;
      end

      assign correction[PRODUCT_BITS-1:2 * DIGITS] = '0;

      dfe_tile_compressor #(.WIDTH(PRODUCT_BITS)) first (
        .a(partial[0]),
        .b(partial[1]),
        .c(partial[2]),
        .sum(first_sum),
        .carry(first_carry)
      );

      dfe_tile_compressor #(.WIDTH(PRODUCT_BITS)) second (
        .a(first_sum),
        .b(first_carry),
        .c(correction),
        .sum(second_sum),
        .carry(second_carry)
      );

      always_ff @(posedge clk) begin
        product[o][i] <= second_sum + second_carry;
      end
    end
  end

  // row sums
  for (genvar o = 0; o < COMPONENTS; o++) begin : row
    logic [ROW_SUM_BITS-1:0] term [COMPONENTS];
    logic [ROW_SUM_BITS-1:0] partial_sum;
    logic [ROW_SUM_BITS-1:0] partial_carry;
    logic [ROW_SUM_BITS-1:0] total_sum;
    logic [ROW_SUM_BITS-1:0] total_carry;

    for (genvar i = 0; i < COMPONENTS; i++) begin : operand
      assign term[i] = {{(ROW_SUM_BITS - PRODUCT_BITS){product[o][i][PRODUCT_BITS-1]}}, product[o][i]};
    end

    dfe_tile_compressor #(.WIDTH(ROW_SUM_BITS)) first (
      .a(term[0]),
      .b(term[1]),
      .c(term[2]),
      .sum(partial_sum),
      .carry(partial_carry)
    );

    dfe_tile_compressor #(.WIDTH(ROW_SUM_BITS)) second (
      .a(partial_sum),
      .b(partial_carry),
      .c(term[3]),
      .sum(total_sum),
      .carry(total_carry)
    );

    always_ff @(posedge clk) begin
      row_sum[o] <= total_sum + total_carry;
    end
  end

endmodule
