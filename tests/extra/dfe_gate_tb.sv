`timescale 1ns/1ps

// Extra testbench of dfe_top: enable gaps at the points where banks load, and memory ports
// accessed after idle spans and after each reset
module dfe_gate_tb;

  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_OFFSET_NS = 3.7;
  localparam real REG_DRIVE_NS = 1.0;
  localparam int READY_EDGE = 200;
  localparam int ACK_TIMEOUT = 1000;
  localparam int RST_N_CYCLES = 8;
  localparam int REG_RST_N_CYCLES = 4;
  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 4096;
  localparam int META_DEPTH = 128;
  localparam int META_WORDS = 33;
  localparam int SET_DEPTH = 16;
  localparam int GAP_DEPTH = 256;
  localparam int PRINT_LIMIT = 5;
  localparam int COMMIT_MARGIN = 3;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ROWS_IN = 8'h0C;
  localparam logic [7:0] REG_ROWS_OUT = 8'h10;
  localparam logic [7:0] REG_STALLS = 8'h14;
  localparam logic [7:0] REG_TAP_UPDATES = 8'h18;
  localparam logic [7:0] REG_NOISE_X = 8'h1C;
  localparam logic [7:0] REG_NOISE_Y = 8'h20;
  localparam logic [7:0] REG_ACC_INDEX = 8'h24;
  localparam logic [7:0] REG_ACC_DATA = 8'h28;
  localparam logic [7:0] REG_OCCUPANCY = 8'h2C;
  localparam logic [7:0] REG_TAP_SET = 8'h40;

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
  string test_name = "gate_enable_gap";
  string case_dir = "tests/extra";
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

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [383:0] random_row();
    logic [383:0] row;
    for (int word = 0; word < 12; word++) begin
      row[32 * word +: 32] = next_random();
    end
    return row;
  endfunction

  // case files; the first line of each names the script that wrote it
  logic [387:0] in_mem [IN_DEPTH];
  logic [319:0] out_mem [OUT_DEPTH];
  logic [31:0] meta [META_DEPTH];
  logic [383:0] set_mem [SET_DEPTH];
  logic [31:0] commit_mem [SET_DEPTH];
  logic [27:0] acc_expected [64];
  logic [63:0] gap_mem [GAP_DEPTH];
  string case_name = "";
  int in_lines = 0;
  int out_lines = 0;
  int set_lines = 0;
  int commit_lines = 0;
  int gap_lines = 0;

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

  function automatic int file_lines(string name, string suffix, int low, int depth);
    string path;
    int count;
    path = {case_dir, "/", name, suffix};
    count = count_lines(path);
    if (count < low || count > depth) begin
      fail($sformatf("%s holds %0d lines, %0d to %0d expected", path, count, low, depth));
      return -1;
    end
    return count;
  endfunction

  function automatic bit load_case(string name);
    string prefix;
    int meta_lines;
    int acc_lines;
    prefix = {case_dir, "/", name};
    case_name = name;

    meta_lines = file_lines(name, "_meta.hex", META_WORDS, META_DEPTH);
    in_lines = file_lines(name, "_in.hex", 1, IN_DEPTH);
    out_lines = file_lines(name, "_out.hex", 1, OUT_DEPTH);
    set_lines = file_lines(name, "_taps.hex", 1, SET_DEPTH);
    commit_lines = file_lines(name, "_commits.hex", 1, SET_DEPTH);
    acc_lines = file_lines(name, "_acc.hex", 64, 64);
    gap_lines = file_lines(name, "_gaps.hex", 1, GAP_DEPTH);
    if (meta_lines < 0 || in_lines < 0 || out_lines < 0 || set_lines < 0 || commit_lines < 0 || acc_lines < 0 ||
        gap_lines < 0) begin
      return 0;
    end

    $readmemh({prefix, "_meta.hex"}, meta, 0, meta_lines - 1);
    $readmemh({prefix, "_in.hex"}, in_mem, 0, in_lines - 1);
    $readmemh({prefix, "_out.hex"}, out_mem, 0, out_lines - 1);
    $readmemh({prefix, "_taps.hex"}, set_mem, 0, set_lines - 1);
    $readmemh({prefix, "_commits.hex"}, commit_mem, 0, commit_lines - 1);
    $readmemh({prefix, "_acc.hex"}, acc_expected);
    $readmemh({prefix, "_gaps.hex"}, gap_mem, 0, gap_lines - 1);
    if (meta_lines != META_WORDS + 2 * int'(meta[31]) || in_lines != int'(meta[1]) || out_lines != int'(meta[2]) ||
        meta[8] != 3 || commit_lines >= set_lines || int'(gap_mem[0][31:0]) != gap_lines - 1) begin
      fail($sformatf("case %s: files do not agree with the meta words", name));
      return 0;
    end
    note($sformatf("case %s: %0d input lines, %0d output rows, %0d commits, %0d gaps, CONTROL %08h", name,
                   in_lines, out_lines, commit_lines, gap_lines - 1, meta[0]));
    return 1;
  endfunction

  function automatic int start_rows(logic [31:0] control);
    int rows;
    rows = int'(control[12:8]);
    if (rows == 0) begin
      rows = 1;
    end
    return rows > 21 ? 21 : rows;
  endfunction

  function automatic logic [31:0] sign_extend_acc(logic [27:0] acc);
    return {{4{acc[27]}}, acc};
  endfunction

  // stream state, set by the test and used by the driver and the monitors
  int stream_base = 1 << 30;
  bit stream_on = 1'b0;
  bit quiet_on = 1'b0;
  int quiet_from = 0;
  int engine_reset_cycle = 0;
  bit released_once = 1'b0;

  // stimulus, applied on the falling edge for the next rising edge
  // Lines without a row carry random data, which the design must ignore.
  always @(negedge clk) begin
    int line;
    logic valid;
    logic [383:0] row;
    line = cycle + 1 - stream_base;
    valid = 1'b0;
    row = random_row();
    if (stream_on && line >= 0 && line < in_lines && in_mem[line][384]) begin
      valid = 1'b1;
      row = in_mem[line][383:0];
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

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %08h at %02h, expected %08h", what, value, address, expected));
    end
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

  // The requester drops its request with the reset, and the reset ends one drive delay after a
  // rising edge of reg_clk, so that the next request is raised in the first cycle after it.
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

  // The set in force at an edge counts the commits made at or before it. A read is sampled at
  // some edge between its request and its acknowledge, so it may return any set in force there.
  function automatic int sets_before(int edge_number);
    int count;
    count = 0;
    for (int index = 0; index < commit_lines; index++) begin
      if (int'(commit_mem[index]) <= edge_number) begin
        count++;
      end
    end
    return count;
  endfunction

  int tap_reads = 0;

  task automatic check_tap_word(input int word);
    logic [31:0] value;
    int first;
    int last;
    bit found;
    read_reg(REG_TAP_SET + 8'(4 * word), value);
    first = sets_before(request_cycle - stream_base - COMMIT_MARGIN);
    last = sets_before(ack_cycle - stream_base + COMMIT_MARGIN);
    found = 1'b0;
    for (int index = first; index <= last; index++) begin
      found |= value === set_mem[index][32 * word +: 32];
    end
    if (!found) begin
      fail($sformatf("case %s: TAP_SET word %0d reads %08h between edges %0d and %0d, sets %0d to %0d give %08h",
                     case_name, word, value, request_cycle - stream_base, ack_cycle - stream_base, first, last,
                     set_mem[last][32 * word +: 32]));
    end
    tap_reads++;
  endtask

  task automatic check_updates();
    logic [31:0] value;
    int first;
    int last;
    read_reg(REG_TAP_UPDATES, value);
    first = 1 + sets_before(request_cycle - stream_base - COMMIT_MARGIN);
    last = 1 + sets_before(ack_cycle - stream_base + COMMIT_MARGIN);
    if (int'(value) < first || int'(value) > last) begin
      fail($sformatf("case %s: TAP_UPDATES %0d between edges %0d and %0d, model %0d to %0d", case_name, value,
                     request_cycle - stream_base, ack_cycle - stream_base, first, last));
    end
  endtask

  // TAP_SET word by word, and TAP_UPDATES every fourth read, until the given edge
  task automatic watch_tap_set(input int last_edge);
    int word;
    word = 0;
    while (cycle - stream_base < last_edge) begin
      check_tap_word(word);
      if (word % 4 == 3) begin
        check_updates();
      end
      word = (word + 1) % 12;
    end
  endtask

  // the case's accumulator writes, after READY and before the first update pass
  task automatic write_accumulators(input int first);
    for (int entry = first; entry < int'(meta[31]); entry++) begin
      write_reg(REG_ACC_INDEX, meta[33 + 2 * entry]);
      write_reg(REG_ACC_DATA, meta[34 + 2 * entry]);
    end
  endtask

  task automatic check_write_deadline();
    if (ack_cycle - stream_base >= int'(meta[32])) begin
      fail($sformatf("case %s: accumulator writes done at edge %0d, after edge %0d", case_name,
                     ack_cycle - stream_base, meta[32]));
    end
  endtask

  // stalls while input still comes, read 150 cycles before the final stall, where they are settled
  task automatic check_stalls_settled();
    logic [31:0] value;
    wait_edge(int'(meta[24]) - 150);
    read_reg(REG_STALLS, value);
    if (ack_cycle - stream_base >= int'(meta[24]) || value != meta[25]) begin
      fail($sformatf("case %s: STALLS %0d at edge %0d, model %0d before edge %0d", case_name, value,
                     ack_cycle - stream_base, meta[25], meta[24]));
    end
    expect_reg(REG_STATUS, 32'h3, {"case ", case_name, ": STATUS while running"});
  endtask

  // final registers against the meta words, then every accumulator
  task automatic check_case_end();
    logic [31:0] value;
    int sample_edge;
    int mismatches;

    wait_edge(in_lines - 1 + int'(meta[7]));
    read_reg(REG_STALLS, value);
    sample_edge = int'(value) - int'(meta[25]) + int'(meta[24]);
    if (sample_edge <= request_cycle - stream_base || sample_edge > ack_cycle - stream_base) begin
      fail($sformatf("case %s: STALLS %0d read between edges %0d and %0d, model %0d + Y - %0d", case_name, value,
                     request_cycle - stream_base, ack_cycle - stream_base, meta[25], meta[24]));
    end
    expect_reg(REG_STATUS, {29'b0, meta[3][0], meta[6] >= start_rows(meta[0]), 1'b1},
               {"case ", case_name, ": STATUS"});
    expect_reg(REG_TAP_UPDATES, meta[5], {"case ", case_name, ": TAP_UPDATES"});
    expect_reg(REG_ROWS_IN, meta[6], {"case ", case_name, ": ROWS_IN"});
    expect_reg(REG_OCCUPANCY, meta[26], {"case ", case_name, ": OCCUPANCY"});
    expect_reg(REG_NOISE_X, meta[9], {"case ", case_name, ": NOISE_X"});
    expect_reg(REG_NOISE_Y, meta[10], {"case ", case_name, ": NOISE_Y"});
    for (int word = 0; word < 12; word++) begin
      expect_reg(REG_TAP_SET + 8'(4 * word), meta[11 + word], $sformatf("case %s: TAP_SET word %0d", case_name, word));
    end
    read_reg(REG_ROWS_OUT, value);
    if (value != out_index || out_index < out_lines || out_index > int'(meta[27])) begin
      fail($sformatf("case %s: ROWS_OUT %0d, %0d rows seen, the model lists %0d and allows at most %0d",
                     case_name, value, out_index, out_lines, meta[27]));
    end

    mismatches = 0;
    for (int index = 0; index < 64; index++) begin
      write_reg(REG_ACC_INDEX, 32'(index));
      read_reg(REG_ACC_DATA, value);
      if (value !== sign_extend_acc(acc_expected[index])) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT) begin
          fail($sformatf("case %s: accumulator %0d reads %08h, model %08h", case_name, index, value,
                         sign_extend_acc(acc_expected[index])));
        end else begin
          errors++;
        end
      end
    end
    note($sformatf("case %s: %0d rows compared, %0d mismatched, %0d more rows, %0d TAP_SET reads, %0d accumulators wrong",
                   case_name, out_lines, out_mismatches, out_index - out_lines, tap_reads, mismatches));
  endtask

  function automatic string gap_summary();
    int stalled;
    int lengths [3];
    int length;
    stalled = 0;
    lengths = '{default: 0};
    for (int line = 1; line < gap_lines; line++) begin
      length = int'(gap_mem[line][31:0]);
      stalled += length;
      lengths[length < 3 ? length - 1 : 2]++;
    end
    if (stalled != int'(meta[25])) begin
      fail($sformatf("case %s: the gap list adds up to %0d stalled cycles, meta word 25 says %0d", case_name,
                     stalled, meta[25]));
    end
    return $sformatf("%0d gaps (1:%0d 2:%0d longer:%0d), %0d stalled cycles", gap_lines - 1, lengths[0], lengths[1],
                     lengths[2], stalled);
  endfunction

  // One- and two-cycle gaps at every point of the frame where the enable can drop, with the
  // set in force read back through TAP_SET in between.
  task automatic run_gate_enable_gap();
    if (!load_case("gate_enable_gap")) begin
      finish_run();
    end
    watchdog_limit = cycle + in_lines + int'(meta[7]) + 30000;
    reset_both();
    stream_on = 1'b1;
    write_reg(REG_CONTROL, meta[0]);
    wait_edge(READY_EDGE);
    write_accumulators(0);
    check_write_deadline();

    watch_tap_set(int'(meta[24]) - 300);
    check_stalls_settled();
    check_case_end();
    note($sformatf("gate_enable_gap: %s, %0d rows compared, %0d mismatched", gap_summary(), out_lines,
                   out_mismatches));
  endtask

  // The first accesses after the resets. ACC_INDEX is 0 after rst_n, so the first ACC_DATA read
  // waits for the initialization and must return accumulator 0 as it wrote it. Then write 0 of
  // the case goes to accumulator 0. ACC_INDEX is set for write 1, reg_rst_n is pulsed, and the
  // ACC_DATA write is the port's first request after it.
  task automatic first_accesses();
    logic [31:0] value;
    if (meta[31] < 2 || meta[33] != 0) begin
      fail($sformatf("case %s: the first accumulator write must go to index 0", case_name));
      return;
    end
    write_reg(REG_CONTROL, meta[0]);
    if (ack_cycle - stream_base >= READY_EDGE) begin
      fail($sformatf("case %s: CONTROL acknowledged at edge %0d, after edge 200", case_name, ack_cycle - stream_base));
    end
    expect_reg(REG_ACC_DATA, 32'h0, {"case ", case_name, ": accumulator 0 after the initialization"});
    write_reg(REG_ACC_DATA, meta[34]);
    expect_reg(REG_ACC_DATA, sign_extend_acc(meta[34][27:0]), {"case ", case_name, ": accumulator 0 after its write"});
    write_reg(REG_ACC_INDEX, meta[35]);

    wait_edge(READY_EDGE + 100);
    pulse_reg_rst_n();
    write_reg(REG_ACC_DATA, meta[36]);
    read_reg(REG_ACC_DATA, value);
    if (value !== sign_extend_acc(meta[36][27:0])) begin
      fail($sformatf("case %s: accumulator %0d reads %08h after the first write after reg_rst_n, written %08h",
                     case_name, meta[35], value, sign_extend_acc(meta[36][27:0])));
    end
    expect_reg(REG_ACC_INDEX, meta[35], {"case ", case_name, ": ACC_INDEX after reg_rst_n"});
    write_accumulators(2);
    check_write_deadline();
  endtask

  // Two streams, each with every row written just in time into an input buffer port that was
  // idle. The first starts from both resets and a random state and is cut by rst_n alone in
  // mid-traffic, after its first commit. The second then finds every memory holding the first
  // stream's data.
  task automatic run_first_access();
    int cut;
    if (!load_case("first_access")) begin
      finish_run();
    end
    watchdog_limit = cycle + in_lines + 40000;
    reset_both();
    stream_on = 1'b1;
    first_accesses();
    cut = int'(commit_mem[0]) + random_range(150, 350);
    watch_tap_set(cut - 150);
    wait_edge(cut);
    if (out_index < 1000 || out_mismatches != 0) begin
      fail($sformatf("case %s: %0d rows out before the cut at edge %0d, %0d mismatched", case_name, out_index, cut,
                     out_mismatches));
    end
    note($sformatf("case %s: cut by rst_n at edge %0d, %0d rows compared, %0d mismatched, %0d TAP_SET reads",
                   case_name, cut, out_index, out_mismatches, tap_reads));

    start_engine_reset();
    stream_on = 1'b0;
    tap_reads = 0;
    if (!load_case("first_access_reset")) begin
      finish_run();
    end
    watchdog_limit = cycle + in_lines + int'(meta[7]) + 30000;
    wait_engine_release();
    stream_on = 1'b1;
    first_accesses();
    watch_tap_set(int'(meta[24]) - 300);
    check_stalls_settled();
    check_case_end();
    note($sformatf("first_access_reset: %s, %0d rows compared, %0d mismatched", gap_summary(), out_lines,
                   out_mismatches));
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
      "gate_enable_gap": run_gate_enable_gap();
      "first_access": run_first_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
