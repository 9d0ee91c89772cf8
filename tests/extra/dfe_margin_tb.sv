`timescale 1ns/1ps

// Extra testbench of dfe_top: input at the edge of the documented margin, 21 - START_ROWS rows
// ahead of the nominal pattern, at every phase of the pattern
module dfe_margin_tb;

  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_OFFSET_NS = 3.7;
  localparam real REG_DRIVE_NS = 1.0;
  localparam int READY_EDGE = 200;
  localparam int ACK_TIMEOUT = 1000;
  localparam int RST_N_CYCLES = 8;
  localparam int REG_RST_N_CYCLES = 4;
  localparam int CASE_DEPTH = 64;
  localparam int META_WORDS = 33;
  localparam int META_DEPTH = META_WORDS * CASE_DEPTH;
  localparam int EDGE_DEPTH = 32768;
  localparam int ROW_DEPTH = 512;
  localparam int OUT_DEPTH = 512;
  localparam int PRINT_LIMIT = 5;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ROWS_IN = 8'h0C;
  localparam logic [7:0] REG_ROWS_OUT = 8'h10;
  localparam logic [7:0] REG_STALLS = 8'h14;
  localparam logic [7:0] REG_OCCUPANCY = 8'h2C;

  // clocks
  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts at an odd offset, so that its edges never meet those of clk
  initial begin
    #(REG_OFFSET_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle = cycle + 1;

  // design under test
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [383:0] in_row = '0;
  logic out_valid;
  logic [319:0] out_row;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_enable = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  dfe_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_row(in_row),
    .out_valid(out_valid),
    .out_row(out_row),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "margin";
  string case_dir = "tests/extra/margin";
  int unsigned seed = 1;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("bench: %s", message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d clk cycles", cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  // xorshift, so that every simulator draws the same numbers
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

  // case files; the first line of each names the script that wrote it
  // Every case plays a prefix of the same rows, so the rows and the expected output are shared.
  logic [127:0] case_mem [CASE_DEPTH];
  logic [31:0] meta_mem [META_DEPTH];
  logic [31:0] edge_mem [EDGE_DEPTH];
  logic [383:0] row_mem [ROW_DEPTH];
  logic [319:0] out_mem [OUT_DEPTH];
  int cases = 0;
  int edge_lines = 0;
  int row_lines = 0;
  int out_lines_all = 0;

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

  function automatic int file_lines(string name, int low, int depth);
    string path;
    int count;
    path = {case_dir, "/", name};
    count = count_lines(path);
    if (count < low || count > depth) begin
      fail($sformatf("%s holds %0d lines, %0d to %0d expected", path, count, low, depth));
      return -1;
    end
    return count;
  endfunction

  function automatic bit load_cases();
    int meta_lines;
    int rows_total;
    int longest;
    int compared;
    cases = file_lines("margin_cases.hex", 1, CASE_DEPTH);
    meta_lines = file_lines("margin_meta.hex", META_WORDS, META_DEPTH);
    edge_lines = file_lines("margin_edges.hex", 1, EDGE_DEPTH);
    row_lines = file_lines("margin_rows.hex", 1, ROW_DEPTH);
    out_lines_all = file_lines("margin_out.hex", 1, OUT_DEPTH);
    if (cases < 0 || meta_lines < 0 || edge_lines < 0 || row_lines < 0 || out_lines_all < 0) begin
      return 0;
    end

    $readmemh({case_dir, "/margin_cases.hex"}, case_mem, 0, cases - 1);
    $readmemh({case_dir, "/margin_meta.hex"}, meta_mem, 0, meta_lines - 1);
    $readmemh({case_dir, "/margin_edges.hex"}, edge_mem, 0, edge_lines - 1);
    $readmemh({case_dir, "/margin_rows.hex"}, row_mem, 0, row_lines - 1);
    $readmemh({case_dir, "/margin_out.hex"}, out_mem, 0, out_lines_all - 1);

    rows_total = 0;
    longest = 0;
    compared = 0;
    for (int index = 0; index < cases; index++) begin
      rows_total += int'(meta_mem[META_WORDS * index + 6]);
      longest = int'(meta_mem[META_WORDS * index + 6]) > longest ? int'(meta_mem[META_WORDS * index + 6]) : longest;
      compared = int'(meta_mem[META_WORDS * index + 2]) > compared ? int'(meta_mem[META_WORDS * index + 2]) : compared;
    end
    if (meta_lines != META_WORDS * cases || rows_total != edge_lines || longest > row_lines ||
        compared > out_lines_all) begin
      fail("margin files do not agree with each other");
      return 0;
    end
    note($sformatf("%0d cases, %0d rows in all, %0d shared rows, %0d shared output rows", cases, rows_total,
                   row_lines, out_lines_all));
    return 1;
  endfunction

  // the case being played
  logic [31:0] meta [META_WORDS];
  string case_name = "";
  int edge_base = 0;
  int rows_sent = 0;
  int out_lines = 0;

  function automatic void select_case(int index, int first_edge_line);
    for (int word = 0; word < META_WORDS; word++) begin
      meta[word] = meta_mem[META_WORDS * index + word];
    end
    case_name = $sformatf("START_ROWS %0d, %0d ahead, phase %0d", case_mem[index][127:96], case_mem[index][95:64],
                          case_mem[index][63:32]);
    edge_base = first_edge_line;
    out_lines = int'(meta[2]);
  endfunction

  // stream state, set by the test and used by the driver and the monitors
  int stream_base = 1 << 30;
  bit stream_on = 1'b0;
  bit quiet_on = 1'b0;
  int quiet_from = 0;
  int engine_reset_cycle = 0;
  bit released_once = 1'b0;

  // stimulus, applied on the falling edge for the next rising edge
  // Edges without a row carry random data, which the design must ignore.
  always @(negedge clk) begin
    int line;
    logic valid;
    logic [383:0] row;
    line = cycle + 1 - stream_base;
    valid = 1'b0;
    row = random_row();
    if (stream_on && rows_sent < int'(meta[6]) && line == int'(edge_mem[edge_base + rows_sent])) begin
      valid = 1'b1;
      row = row_mem[rows_sent];
      rows_sent++;
    end
    in_valid = valid;
    in_row = row;
  end

  // output rows, sampled on the falling edge
  int out_index = 0;
  int out_mismatches = 0;

  always @(negedge clk) begin
    if (cycle == stream_base) begin
      out_index = 0;
      out_mismatches = 0;
    end
    if (out_valid === 1'b1) begin
      if (cycle >= stream_base) begin
        if (out_index < out_lines && out_row !== out_mem[out_index]) begin
          out_mismatches++;
          if (out_mismatches <= PRINT_LIMIT) begin
            fail($sformatf("case %s row %0d at edge %0d: out_row %080h, model %080h", case_name, out_index,
                           cycle - stream_base, out_row, out_mem[out_index]));
          end else begin
            errors++;
          end
        end
        out_index++;
      end else if (quiet_on && cycle >= quiet_from) begin
        fail($sformatf("out_valid high %0d cycles after rst_n fell", cycle - engine_reset_cycle));
      end
    end
  end

  // unknown outputs
  int unknown_reports = 0;

  always @(negedge clk) begin
    if (released_once && $isunknown({out_valid, out_row}) && unknown_reports < PRINT_LIMIT) begin
      unknown_reports++;
      fail($sformatf("unknown value on out_valid %b or out_row", out_valid));
    end
  end

  // watchdog
  int watchdog_limit = 1 << 30;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end
  end

  // register port, four-phase handshake on reg_clk
  int request_cycle = 0;
  int ack_cycle = 0;

  task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
  endtask

  task automatic wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < ACK_TIMEOUT);
    if (reg_ack !== level) begin
      fail($sformatf("reg_ack stayed %b for %0d reg_clk cycles (%s, address %02h)", !level, ACK_TIMEOUT, what,
                     reg_addr));
      finish_run();
    end
  endtask

  task automatic complete_access(output logic [31:0] value);
    wait_ack(1'b1, "waiting for the acknowledge");
    value = reg_rdata;
    ack_cycle = cycle;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    wait_ack(1'b0, "waiting for the acknowledge to fall");
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    raise_request(1'b0, address, '0);
    complete_access(value);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    raise_request(1'b1, address, data);
    complete_access(ignored);
  endtask

  // resets, each at its minimum length; the release of rst_n falls on a falling edge of clk, so
  // the next rising edge is edge 0
  task automatic start_engine_reset();
    rst_n = 1'b0;
    engine_reset_cycle = cycle;
    quiet_from = cycle + 3;
    quiet_on = 1'b1;
    stream_base = cycle + RST_N_CYCLES + 1;
    fork
      begin
        while (cycle < stream_base - 1) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        released_once = 1'b1;
      end
    join_none
  endtask

  task automatic wait_engine_release();
    while (rst_n !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_reg_rst_n();
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(REG_RST_N_CYCLES * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    reg_req = 1'b0;
    stream_on = 1'b0;
    fork
      pulse_reg_rst_n();
    join_none
    start_engine_reset();
    wait_engine_release();
    wait (reg_rst_n === 1'b1);
  endtask

  task automatic wait_edge(input int target);
    while (cycle - stream_base < target) begin
      @(negedge clk);
    end
  endtask

  // One case from both resets, with the final registers read once the last rows have left
  int failed_cases = 0;

  task automatic play_case(input int index, input int first_edge_line);
    logic [31:0] value;
    int errors_before;
    int sample_edge;

    errors_before = errors;
    select_case(index, first_edge_line);
    watchdog_limit = cycle + int'(meta[1]) + int'(meta[7]) + 5000;
    reset_both();
    rows_sent = 0;
    stream_on = 1'b1;
    write_reg(REG_CONTROL, meta[0]);
    if (ack_cycle - stream_base >= READY_EDGE) begin
      fail($sformatf("case %s: CONTROL acknowledged at edge %0d, after edge 200", case_name, ack_cycle - stream_base));
    end
    wait_edge(int'(meta[1]) - 1 + int'(meta[7]));

    // STALLS counts the final stall only, from cycle F on
    read_reg(REG_STALLS, value);
    sample_edge = int'(value) - int'(meta[25]) + int'(meta[24]);
    if (sample_edge <= request_cycle - stream_base || sample_edge > ack_cycle - stream_base) begin
      fail($sformatf("case %s: STALLS %0d read between edges %0d and %0d, model %0d + Y - %0d", case_name, value,
                     request_cycle - stream_base, ack_cycle - stream_base, meta[25], meta[24]));
    end

    read_reg(REG_STATUS, value);
    if (value !== {29'b0, meta[3][0], 2'b11}) begin
      fail($sformatf("case %s: STATUS %08h, expected %08h (OVERFLOW %0d from the model)", case_name, value,
                     {29'b0, meta[3][0], 2'b11}, meta[3][0]));
    end
    read_reg(REG_ROWS_IN, value);
    if (value !== 32'(rows_sent) || value !== meta[6]) begin
      fail($sformatf("case %s: ROWS_IN %0d after %0d rows sent, model %0d", case_name, value, rows_sent, meta[6]));
    end
    read_reg(REG_OCCUPANCY, value);
    if (value !== meta[26]) begin
      fail($sformatf("case %s: OCCUPANCY %0d, model %0d", case_name, value, meta[26]));
    end
    read_reg(REG_ROWS_OUT, value);
    if (value != out_index || out_index < out_lines || out_index > int'(meta[27])) begin
      fail($sformatf("case %s: ROWS_OUT %0d, %0d rows seen, the model lists %0d and allows at most %0d",
                     case_name, value, out_index, out_lines, meta[27]));
    end

    if (errors != errors_before) begin
      failed_cases++;
    end
    note($sformatf("case %s: %0d rows sent, engine from edge %0d, %0d rows compared, %0d mismatched%s", case_name,
                   rows_sent, meta[23], out_lines, out_mismatches, errors == errors_before ? "" : ", FAILED"));
  endtask

  task automatic run_margin();
    int first_edge_line;
    if (!load_cases()) begin
      finish_run();
    end
    first_edge_line = 0;
    for (int index = 0; index < cases; index++) begin
      play_case(index, first_edge_line);
      first_edge_line += int'(meta[6]);
    end
    note($sformatf("margin: %0d cases, %0d failed", cases, failed_cases));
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

    // the first resets fall after time 0, so that asynchronous reset inputs see an edge
    #0.2;

    case (test_name)
      "margin": run_margin();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
