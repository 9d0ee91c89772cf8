// One equalizer chain, one symbol per enabled cycle. Each loaded row is shifted out a symbol
// a cycle into a three-symbol window, and the feedforward products are summed over three
// registered stages. The decision loop then adds the precomputed feedback products in
// carry-save form and slices in one cycle, and z, soft values and errors follow after it.
// Banks that load a few times a sub-block sit behind their own clock gates below the root
// gate, with their load conditions as enables and no hold muxes.
module dfe_tile #(
  parameter int FF_TAPS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  // row bus
  input  logic [383:0] row_data,
  input  logic         row_load,
  input  logic         row_start,
  input  logic         row_next,

  // tap bus
  input  logic [95:0]  tap_data,
  input  logic [1:0]   tap_beat,
  input  logic         tap_load,

  // soft output
  output logic         soft_valid,
  output logic [19:0]  soft_data,

  // adaptation sample
  output logic         sample_valid,
  output logic [27:0]  sample_data,

  // scan, stitched after synthesis
  input  logic         scan_enable,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  import dfe_pkg::*;

  localparam int MAX_FF_TAPS = TAP_BEATS - 1;
  localparam int FEEDBACK_BEAT = TAP_BEATS - 1;
  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam int PRODUCT_BITS = 2 * TAP_BITS;
  localparam int ROW_SUM_BITS = PRODUCT_BITS + 2;
  localparam int FORWARD_BITS = ROW_SUM_BITS + 1;
  localparam int Z_BITS = 16;
  localparam int LOOP_BITS = Z_BITS - 3;
  localparam int FEEDBACK_BITS = 8;
  localparam int LAST_SYMBOL = 255;

  // decision thresholds at z = -256, 0 and +256
  localparam int THRESHOLD = 256;

  typedef struct packed {
    logic valid;
    logic first;
    logic sample;
  } stage_flags_t;

  logic gated_clk;
  logic switch_clk;
  logic center_store_clk;
  logic lag_store_clk;
  logic feedback_store_clk;
  logic product_clk;

  logic start;
  logic started;
  logic reading;
  logic [7:0] read_position;
  logic [ROW_BITS-1:0] row_symbols;
  logic [SYMBOL_BITS-1:0] read_symbol;

  logic at_sample;
  logic [SYMBOL_BITS-1:0] held_symbol;
  stage_flags_t held_flags;
  logic [COMPONENTS-1:0][DIGITS-1:0][2:0] center_digit;
  logic [COMPONENTS-1:0][DIGITS-1:0][2:0] window_center;
  logic [COMPONENTS-1:0][DIGITS-1:0][2:0] window_lag;
  stage_flags_t window_flags;
  stage_flags_t product_flags;
  stage_flags_t sum_flags;
  stage_flags_t forward_flags;

  logic [MAX_FF_TAPS-1:0][COMPONENTS-1:0][ROW_SUM_BITS-1:0] tap_sum;
  logic [TAP_BEAT_BITS-1:0] next_feedback;
  logic [COMPONENTS-1:0][1:0] decision_next;
  logic [COMPONENTS-1:0][1:0] decision;
  logic loop_valid;
  logic loop_sample;

  logic [COMPONENTS-1:0][Z_BITS-1:1] z_value;
  logic [COMPONENTS-1:0][1:0] z_decision;
  logic z_valid;
  logic z_sample;
  logic [COMPONENTS-1:0][SOFT_BITS-1:0] soft_next;

  // root clock gate
  dfe_clock_gate root_gate (
    .clk(clk),
    .enable(enable | rst),
    .test_enable(scan_enable),
    .gated_clk(gated_clk)
  );

  // start and read position
  assign start = row_load & row_start;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      started <= 1'b0;
      reading <= 1'b0;
      read_position <= '0;
    end else begin
      started <= started | start;
      reading <= start | (reading & (read_position != 8'(LAST_SYMBOL)));
      if (start) begin
        read_position <= '0;
      end else if (reading) begin
        read_position <= read_position + 8'd1;
      end
    end
  end

  // shifting row register
  always_ff @(posedge gated_clk) begin
    if (row_load & (started | row_start)) begin
      row_symbols <= row_data;
    end else begin
      row_symbols <= row_symbols >> SYMBOL_BITS;
    end
  end

  assign read_symbol = row_symbols[SYMBOL_BITS-1:0];
  assign at_sample = reading & (read_position == 8'(SAMPLE_SYMBOL));

  // symbol read in the previous cycle
  always_ff @(posedge gated_clk) begin
    held_symbol <= read_symbol;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held_flags <= '0;
    end else begin
      held_flags.valid <= reading;
      held_flags.first <= reading & (read_position == 8'd0);
      held_flags.sample <= at_sample;
    end
  end

  // window in Booth digits
  dfe_tile_recoder center_recoder (
    .symbol(held_symbol),
    .digit(center_digit)
  );

  always_ff @(posedge gated_clk) begin
    window_center <= center_digit;
    window_lag <= held_flags.first ? '0 : window_center;
  end

  // stage flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      window_flags <= '0;
      product_flags <= '0;
      sum_flags <= '0;
      forward_flags <= '0;
      loop_valid <= 1'b0;
      loop_sample <= 1'b0;
      z_valid <= 1'b0;
      z_sample <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      window_flags <= held_flags;
      product_flags <= window_flags;
      sum_flags <= product_flags;
      forward_flags <= sum_flags;
      loop_valid <= forward_flags.valid;
      loop_sample <= forward_flags.sample;
      z_valid <= loop_valid;
      z_sample <= loop_sample;
      soft_valid <= z_valid;
    end
  end

  // weight switch of all three matrices
  dfe_clock_gate switch_gate (
    .clk(gated_clk),
    .enable(held_flags.first),
    .test_enable(scan_enable),
    .gated_clk(switch_clk)
  );

  // feedforward products and row sums
  // Each matrix takes its new weights at the edge that brings the first warm-up symbol into
  // the window, while older symbols ahead of it keep the old set.
  if (FF_TAPS == MAX_FF_TAPS) begin : lookahead
    logic next_symbol_clk;
    logic [SYMBOL_BITS-1:0] next_symbol;
    logic held_last;
    logic lead_store_clk;
    logic [SYMBOL_BITS-1:0] lead_symbol;
    logic [COMPONENTS-1:0][DIGITS-1:0][2:0] lead_digit;
    logic [COMPONENTS-1:0][DIGITS-1:0][2:0] window_lead;

    // look-ahead for symbol 255
    dfe_clock_gate next_symbol_gate (
      .clk(gated_clk),
      .enable(row_next & started),
      .test_enable(scan_enable),
      .gated_clk(next_symbol_clk)
    );

    always_ff @(posedge next_symbol_clk) begin
      next_symbol <= row_data[SYMBOL_BITS-1:0];
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        held_last <= 1'b0;
      end else begin
        held_last <= reading & (read_position == 8'(LAST_SYMBOL));
      end
    end

    assign lead_symbol = held_last ? next_symbol : read_symbol;

    dfe_tile_recoder lead_recoder (
      .symbol(lead_symbol),
      .digit(lead_digit)
    );

    always_ff @(posedge gated_clk) begin
      window_lead <= lead_digit;
    end

    dfe_clock_gate lead_store_gate (
      .clk(gated_clk),
      .enable(tap_load & (tap_beat == 2'd0)),
      .test_enable(scan_enable),
      .gated_clk(lead_store_clk)
    );

    dfe_tile_matrix #(
      .DIGITS(DIGITS),
      .PRODUCT_BITS(PRODUCT_BITS),
      .ROW_SUM_BITS(ROW_SUM_BITS)
    ) feedforward_lead (
      .clk(gated_clk),
      .store_clk(lead_store_clk),
      .switch_clk(switch_clk),
      .tap_data(tap_data),
      .digit(window_lead),
      .row_sum(tap_sum[0])
    );
  end else begin : no_lookahead
    assign tap_sum[0] = '0;
  end

  dfe_clock_gate center_store_gate (
    .clk(gated_clk),
    .enable(tap_load & (tap_beat == 2'd1)),
    .test_enable(scan_enable),
    .gated_clk(center_store_clk)
  );

  dfe_tile_matrix #(
    .DIGITS(DIGITS),
    .PRODUCT_BITS(PRODUCT_BITS),
    .ROW_SUM_BITS(ROW_SUM_BITS)
  ) feedforward_center (
    .clk(gated_clk),
    .store_clk(center_store_clk),
    .switch_clk(switch_clk),
    .tap_data(tap_data),
    .digit(window_center),
    .row_sum(tap_sum[1])
  );

  dfe_clock_gate lag_store_gate (
    .clk(gated_clk),
    .enable(tap_load & (tap_beat == 2'd2)),
    .test_enable(scan_enable),
    .gated_clk(lag_store_clk)
  );

  dfe_tile_matrix #(
    .DIGITS(DIGITS),
    .PRODUCT_BITS(PRODUCT_BITS),
    .ROW_SUM_BITS(ROW_SUM_BITS)
  ) feedforward_lag (
    .clk(gated_clk),
    .store_clk(lag_store_clk),
    .switch_clk(switch_clk),
    .tap_data(tap_data),
    .digit(window_lag),
    .row_sum(tap_sum[2])
  );

  // feedback taps
  dfe_clock_gate feedback_store_gate (
    .clk(gated_clk),
    .enable(tap_load & (tap_beat == 2'(FEEDBACK_BEAT))),
    .test_enable(scan_enable),
    .gated_clk(feedback_store_clk)
  );

  always_ff @(posedge feedback_store_clk) begin
    next_feedback <= tap_data;
  end

  // feedback product gate
  dfe_clock_gate product_gate (
    .clk(gated_clk),
    .enable(sum_flags.first | forward_flags.first),
    .test_enable(scan_enable),
    .gated_clk(product_clk)
  );

  // one lane per output component
  for (genvar o = 0; o < COMPONENTS; o++) begin : lane
    logic [FORWARD_BITS-1:0] lead;
    logic [FORWARD_BITS-1:0] center;
    logic [FORWARD_BITS-1:0] lag;
    logic [FORWARD_BITS-1:0] plain_sum;
    logic [FORWARD_BITS-1:0] plain_carry;
    logic [FORWARD_BITS-1:0] high_sum;
    logic [FORWARD_BITS-1:0] high_carry;
    logic [FORWARD_BITS-1:0] low_sum;
    logic [FORWARD_BITS-1:0] low_carry;
    // The low bits of the offset totals only carry into the loop terms, and bit 0 of the
    // plain total is never used, because the soft value and the error both truncate it.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [FORWARD_BITS-1:0] high_total;
    logic [FORWARD_BITS-1:0] plain_total;
    logic [FORWARD_BITS-1:0] low_total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LOOP_BITS-1:0] forward_high;
    logic [LOOP_BITS-1:0] forward_mid;
    logic [LOOP_BITS-1:0] forward_low;
    logic [2:1] forward_fraction;
    logic [COMPONENTS-1:0][3:0][FEEDBACK_BITS-1:0] feedback_product;
    logic [COMPONENTS-1:0][1:0] loop_decision;
    logic [LOOP_BITS-1:0] z_sum_next;
    logic [LOOP_BITS-1:0] z_carry_next;
    logic [LOOP_BITS-1:0] z_sum;
    logic [LOOP_BITS-1:0] z_carry;
    logic [2:1] z_fraction;
    logic [Z_BITS-1:1] z;
    logic in_range;

    // feedforward totals, one per threshold
    // Each threshold gets its own adder with the offset folded into the carry-save terms, so
    // that no second adder follows the first. The loop sees only z >>> 3, and the two
    // fraction bits that z needs later bypass it.
    assign lead = {tap_sum[0][o][ROW_SUM_BITS-1], tap_sum[0][o]};
    assign center = {tap_sum[1][o][ROW_SUM_BITS-1], tap_sum[1][o]};
    assign lag = {tap_sum[2][o][ROW_SUM_BITS-1], tap_sum[2][o]};

    dfe_tile_compressor #(.WIDTH(FORWARD_BITS)) taps (
      .a(lead),
      .b(center),
      .c(lag),
      .sum(plain_sum),
      .carry(plain_carry)
    );

    dfe_tile_compressor #(.WIDTH(FORWARD_BITS)) high_offset (
      .a(plain_sum),
      .b(plain_carry),
      .c(-FORWARD_BITS'(THRESHOLD)),
      .sum(high_sum),
      .carry(high_carry)
    );

    dfe_tile_compressor #(.WIDTH(FORWARD_BITS)) low_offset (
      .a(plain_sum),
      .b(plain_carry),
      .c(FORWARD_BITS'(THRESHOLD)),
      .sum(low_sum),
      .carry(low_carry)
    );

    assign high_total = high_sum + high_carry;
    assign plain_total = plain_sum + plain_carry;
    assign low_total = low_sum + low_carry;

    always_ff @(posedge gated_clk) begin
      forward_high <= {high_total[FORWARD_BITS-1], high_total[FORWARD_BITS-1:3]};
      forward_mid <= {plain_total[FORWARD_BITS-1], plain_total[FORWARD_BITS-1:3]};
      forward_low <= {low_total[FORWARD_BITS-1], low_total[FORWARD_BITS-1:3]};
      forward_fraction <= plain_total[2:1];
    end

    // feedback products, in units of 8
    // The products read zero while the first warm-up symbol is in the loop, which gives its
    // zero feedback state without a term inside the loop. The new set follows one symbol later.
    for (genvar i = 0; i < COMPONENTS; i++) begin : feedback
      logic [TAP_BITS-1:0] weight;
      logic [FEEDBACK_BITS-1:0] single;
      logic [FEEDBACK_BITS-1:0] triple;

      assign weight = next_feedback[TAP_BITS * (COMPONENTS * o + i) +: TAP_BITS];
      assign single = {{(FEEDBACK_BITS - TAP_BITS){weight[TAP_BITS-1]}}, weight};
      assign triple = single + {single[FEEDBACK_BITS-2:0], 1'b0};

      always_ff @(posedge product_clk) begin
        if (sum_flags.first) begin
          feedback_product[i] <= '0;
        end else begin
          feedback_product[i] <= {-triple, -single, triple, single};
        end
      end
    end

    // decision loop
    dfe_tile_slicer #(
      .WIDTH(LOOP_BITS),
      .PRODUCT_BITS(FEEDBACK_BITS)
    ) slicer (
      .previous(loop_decision),
      .product(feedback_product),
      .forward_high(forward_high),
      .forward_mid(forward_mid),
      .forward_low(forward_low),
      .decision(decision_next[o]),
      .z_sum(z_sum_next),
      .z_carry(z_carry_next)
    );

    // Every lane reads its own copy of all four decisions, which keeps the fanout inside the
    // loop low. The keep attribute stops synthesis from merging the copies again.
    (* keep *)
    always_ff @(posedge gated_clk) begin
      loop_decision <= decision_next;
    end

    always_ff @(posedge gated_clk) begin
      z_sum <= z_sum_next;
      z_carry <= z_carry_next;
      z_fraction <= forward_fraction;
    end

    // z without bit 0
    always_ff @(posedge gated_clk) begin
      z <= {z_sum + z_carry, z_fraction};
    end

    assign z_value[o] = z;

    // saturated soft value
    assign in_range = (z[Z_BITS-1:9] == '0) || (z[Z_BITS-1:9] == '1);
    assign soft_next[o] = in_range ? z[9:5] : {z[Z_BITS-1], {(SOFT_BITS - 1){!z[Z_BITS-1]}}};
  end

  always_ff @(posedge gated_clk) begin
    decision <= decision_next;
    z_decision <= decision;
  end

  always_ff @(posedge gated_clk) begin
    soft_data <= soft_next;
  end

  // adaptation sample
  // Symbol 128 opens row 8, so while it is read, x[129] sits in the next place of the row
  // register and x[127] is the held symbol. The window cannot serve, as it holds Booth digits.
  dfe_tile_sample #(
    .Z_BITS(Z_BITS)
  ) sample (
    .clk(gated_clk),
    .rst(rst),
    .scan_enable(scan_enable),
    .capture_symbols(at_sample),
    .symbol_next(row_symbols[2 * SYMBOL_BITS - 1:SYMBOL_BITS]),
    .symbol_current(read_symbol),
    .symbol_previous(held_symbol),
    .capture_decisions(forward_flags.sample),
    .decisions(decision),
    .capture_errors(z_sample),
    .z(z_value),
    .z_decisions(z_decision),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

  // Scan chains are stitched after synthesis, and scan_in is only connected then.
  assign scan_out = '0;

endmodule
