// Radix-4 Booth digits of the four components of one symbol
module dfe_tile_recoder
  import dfe_pkg::*;
#(
  parameter int DIGITS = SAMPLE_BITS / 2
) (
  input  logic [SYMBOL_BITS-1:0]                 symbol,
  output logic [COMPONENTS-1:0][DIGITS-1:0][2:0] digit
);

  // Digit k of component i is -2 x[2k+1] + x[2k] + x[2k-1], held as {negative, two, one}.
  // A 111 group gives negative with zero magnitude, which the product's correction bit cancels.
  for (genvar i = 0; i < COMPONENTS; i++) begin : component
    logic [SAMPLE_BITS:0] extended;

    assign extended = {symbol[SAMPLE_BITS * i +: SAMPLE_BITS], 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : group
      logic high;
      logic middle;
      logic low;

      assign high = extended[2 * k + 2];
      assign middle = extended[2 * k + 1];
      assign low = extended[2 * k];
      assign digit[i][k][2] = high;
      assign digit[i][k][1] = (high & !middle & !low) | (!high & middle & low);
      assign digit[i][k][0] = middle ^ low;
    end
  end

endmodule
