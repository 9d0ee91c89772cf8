`timescale 1ns/1ps

// Extra testbench of one dfe_tile: the look-ahead symbol and enable gaps before every strobe
module dfe_tile_gate_tb;

  localparam int CYCLE_DEPTH = 8192;
  localparam int ROW_DEPTH = 512;
  localparam int BEAT_DEPTH = 128;
  localparam int PRINT_LIMIT = 10;
  localparam int WATCHDOG_MARGIN = 1000;
  localparam int SYMBOL_255 = 255;

  // clock
  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle = cycle + 1;

  // design under test
  logic rst = 1'b1;
  logic enable = 1'b0;
  logic [383:0] row_data = '0;
  logic row_load = 1'b0;
  logic row_start = 1'b0;
  logic row_next = 1'b0;
  logic [95:0] tap_data = '0;
  logic [1:0] tap_beat = '0;
  logic tap_load = 1'b0;
  logic soft_valid;
  logic [19:0] soft_data;
  logic sample_valid;
  logic [27:0] sample_data;
  logic scan_enable = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  dfe_tile dut (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .row_data(row_data),
    .row_load(row_load),
    .row_start(row_start),
    .row_next(row_next),
    .tap_data(tap_data),
    .tap_beat(tap_beat),
    .tap_load(tap_load),
    .soft_valid(soft_valid),
    .soft_data(soft_data),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "tile_lookahead";
  string case_dir = "tests/extra";
  int unsigned seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("bench: %s", message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d clk cycles", cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s, seed %0d", errors, test_name, seed);
    end
    $finish;
  endtask

  // watchdog
  int watchdog_limit = 1 << 30;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
  end

  // xorshift for the values that the tile must ignore
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [383:0] random_row();
    logic [383:0] row;
    for (int word = 0; word < 12; word++) begin
      row[32 * word +: 32] = next_random();
    end
    return row;
  endfunction

  // case files, in the format of the tile cases; the first line of each names its script
  logic [59:0] cycle_mem [CYCLE_DEPTH];
  logic [383:0] row_mem [ROW_DEPTH];
  logic [95:0] beat_mem [BEAT_DEPTH];
  int cycle_lines = 0;
  int row_lines = 0;
  int beat_lines = 0;

  function automatic int count_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic int load_file(string path, int depth);
    int count;
    count = count_lines(path);
    if (count <= 0 || count > depth) begin
      fail($sformatf("case file %s holds %0d lines, 1 to %0d expected", path, count, depth));
    end
    return count;
  endfunction

  function automatic bit load_case(string name);
    string prefix;
    int errors_before;
    prefix = {case_dir, "/", name};
    errors_before = errors;
    cycle_lines = load_file({prefix, "_cycles.hex"}, CYCLE_DEPTH);
    row_lines = load_file({prefix, "_rows.hex"}, ROW_DEPTH);
    beat_lines = load_file({prefix, "_taps.hex"}, BEAT_DEPTH);
    if (errors != errors_before) begin
      return 0;
    end
    $readmemh({prefix, "_cycles.hex"}, cycle_mem, 0, cycle_lines - 1);
    $readmemh({prefix, "_rows.hex"}, row_mem, 0, row_lines - 1);
    $readmemh({prefix, "_taps.hex"}, beat_mem, 0, beat_lines - 1);
    return 1;
  endfunction

  // one case, line by line
  int row_index = 0;
  int beat_index = 0;
  int soft_lines = 0;
  int sample_lines = 0;
  int gap_lines = 0;
  int after_gap [string];
  int lookahead_checked = 0;
  int symbol_count = 0;

  // Line E is driven on the falling edge before clock edge E, and its outputs are compared on
  // the falling edge after it. Disabled lines carry random strobes, rows and beats.
  task automatic drive_line(int line);
    logic [59:0] word;
    logic taken;
    word = cycle_mem[line];
    rst = word[59];
    enable = word[58];
    row_load = word[57];
    row_start = word[56];
    row_next = word[55];
    tap_load = word[54];
    tap_beat = word[53:52];
    row_data = random_row();
    tap_data = {next_random(), next_random(), next_random()};
    scan_in = 2'(next_random());

    taken = enable && !rst;
    if (taken && (row_load || row_next)) begin
      if (row_index < row_lines) begin
        row_data = row_mem[row_index];
      end else begin
        fail($sformatf("line %0d needs row %0d, the case has %0d", line, row_index, row_lines));
      end
      row_index++;
    end
    if (taken && tap_load) begin
      if (beat_index < beat_lines) begin
        tap_data = beat_mem[beat_index];
      end else begin
        fail($sformatf("line %0d needs tap beat %0d, the case has %0d", line, beat_index, beat_lines));
      end
      beat_index++;
    end

    // strobes that fall due in the first enabled cycle after a gap
    if (!rst && !enable) begin
      gap_lines++;
    end
    if (taken && line > 0 && !cycle_mem[line - 1][59] && !cycle_mem[line - 1][58]) begin
      if (tap_load) begin
        after_gap[$sformatf("tap beat %0d", tap_beat)]++;
      end
      if (row_start) begin
        after_gap["row_start"]++;
      end
      if (row_next) begin
        after_gap["row_next"]++;
      end
    end
  endtask

  task automatic compare_line(int line);
    logic [59:0] word;
    logic expect_soft;
    logic expect_sample;
    word = cycle_mem[line];
    expect_soft = word[50];
    expect_sample = word[49];
    if (!word[51]) begin
      return;
    end

    if (soft_valid !== expect_soft) begin
      fail($sformatf("line %0d: soft_valid %b, expected %b", line, soft_valid, expect_soft));
    end else if (expect_soft) begin
      soft_lines++;
      if (word[58] && !word[59]) begin
        symbol_count++;
      end

      // symbol 255 of a sub-block is the one that uses the look-ahead symbol
      if (soft_data !== word[47:28]) begin
        if (symbol_count % 256 == 0 && word[58]) begin
          fail($sformatf("line %0d: soft_data %05h of symbol 255, expected %05h (look-ahead symbol)", line,
                         soft_data, word[47:28]));
        end else begin
          fail($sformatf("line %0d: soft_data %05h, expected %05h", line, soft_data, word[47:28]));
        end
      end else if (symbol_count % 256 == 0 && word[58]) begin
        lookahead_checked++;
      end
    end

    if (sample_valid !== expect_sample) begin
      fail($sformatf("line %0d: sample_valid %b, expected %b", line, sample_valid, expect_sample));
    end else if (expect_sample) begin
      sample_lines++;
      if (sample_data !== word[27:0]) begin
        fail($sformatf("line %0d: sample_data %07h, expected %07h", line, sample_data, word[27:0]));
      end
    end
  endtask

  task automatic play_case(string name);
    string summary;
    if (!load_case(name)) begin
      return;
    end
    note($sformatf("case %s: %0d lines, %0d rows, %0d tap beats", name, cycle_lines, row_lines, beat_lines));
    watchdog_limit = cycle + cycle_lines + WATCHDOG_MARGIN;

    drive_line(0);
    for (int line = 0; line < cycle_lines; line++) begin
      @(negedge clk);
      compare_line(line);
      if (line + 1 < cycle_lines) begin
        drive_line(line + 1);
      end
    end

    if (row_index != row_lines || beat_index != beat_lines) begin
      fail($sformatf("case %s used %0d of %0d rows and %0d of %0d tap beats", name, row_index, row_lines, beat_index,
                     beat_lines));
    end
    if (soft_lines == 0 || sample_lines == 0 || symbol_count % 256 != 0) begin
      fail($sformatf("case %s compared %0d soft symbols on enabled lines and %0d sample beats", name, symbol_count,
                     sample_lines));
    end
    summary = "";
    foreach (after_gap[what]) begin
      summary = {summary, $sformatf(" %s:%0d", what, after_gap[what])};
    end
    note($sformatf("case %s: %0d disabled lines, first enabled line after a gap takes%s", name, gap_lines, summary));
    note($sformatf("case %s: %0d lines with soft_valid and %0d with sample_valid compared, symbol 255 right in %0d of %0d sub-blocks",
                   name, soft_lines, sample_lines, lookahead_checked, symbol_count / 256));
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));

    case (test_name)
      "tile_lookahead": play_case("tile_lookahead");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
