// Adaptation sample of symbol 128, captured field by field and sent in four beats. Each field
// has its own clock gate, opened by its capture strobe.
module dfe_tile_sample
  import dfe_pkg::*;
#(
  parameter int Z_BITS = 16
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_enable,

  // x[129], x[128] and x[127], while x[128] is read from the row register
  input  logic                              capture_symbols,
  input  logic [SYMBOL_BITS-1:0]            symbol_next,
  input  logic [SYMBOL_BITS-1:0]            symbol_current,
  input  logic [SYMBOL_BITS-1:0]            symbol_previous,

  // d[127], while symbol 128 is in the loop
  input  logic                              capture_decisions,
  input  logic [COMPONENTS-1:0][1:0]        decisions,

  // z[128] >>> 1 and d[128]
  input  logic                              capture_errors,
  input  logic [COMPONENTS-1:0][Z_BITS-1:1] z,
  input  logic [COMPONENTS-1:0][1:0]        z_decisions,

  output logic                              sample_valid,
  output logic [SAMPLE_BEAT_BITS-1:0]       sample_data
);

  logic symbol_clk;
  logic decision_clk;
  logic error_clk;
  logic [SYMBOL_BITS-1:0] sample_next;
  logic [SYMBOL_BITS-1:0] sample_current;
  logic [SYMBOL_BITS-1:0] sample_previous;
  logic [COMPONENTS-1:0][1:0] sample_decisions;
  logic [COMPONENTS-1:0][ERROR_BITS-1:0] sample_errors;
  logic [COMPONENTS-1:0][ERROR_BITS-1:0] error;
  logic [SAMPLE_WORD_BITS-1:0] word;
  logic beat_active;
  logic [1:0] beat_number;

  // saturated errors
  // The error (z - 16 d) >>> 1 equals (z >>> 1) - 8 d, so bit 0 of z is not needed.
  for (genvar k = 0; k < COMPONENTS; k++) begin : component
    logic [Z_BITS-1:0] reference;
    logic [Z_BITS-1:0] halved;
    logic in_range;

    // 8 d for the codes of +8, +24, -8 and -24
    assign reference = z_decisions[k][1] ? (z_decisions[k][0] ? -Z_BITS'(192) : -Z_BITS'(64))
                                         : (z_decisions[k][0] ? Z_BITS'(192) : Z_BITS'(64));

    assign halved = {z[k][Z_BITS-1], z[k]} - reference;
    assign in_range = (halved[Z_BITS-1:ERROR_BITS-1] == '0) || (halved[Z_BITS-1:ERROR_BITS-1] == '1);
    assign error[k] = in_range ? halved[ERROR_BITS-1:0] : {halved[Z_BITS-1], {(ERROR_BITS - 1){!halved[Z_BITS-1]}}};
  end

  // field capture
  dfe_clock_gate symbol_gate (
    .clk(clk),
    .enable(capture_symbols),
    .test_enable(scan_enable),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    sample_next <= symbol_next;
    sample_current <= symbol_current;
    sample_previous <= symbol_previous;
  end

  dfe_clock_gate decision_gate (
    .clk(clk),
    .enable(capture_decisions),
    .test_enable(scan_enable),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    sample_decisions <= decisions;
  end

  dfe_clock_gate error_gate (
    .clk(clk),
    .enable(capture_errors),
    .test_enable(scan_enable),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    sample_errors <= error;
  end

  assign word = {sample_decisions, sample_previous, sample_current, sample_next, sample_errors};

  // beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_active <= 1'b0;
      beat_number <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= beat_active;
      if (capture_errors) begin
        beat_active <= 1'b1;
        beat_number <= '0;
      end else if (beat_active) begin
        beat_active <= beat_number != 2'd3;
        beat_number <= beat_number + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= word[SAMPLE_BEAT_BITS * beat_number +: SAMPLE_BEAT_BITS];
  end

endmodule
