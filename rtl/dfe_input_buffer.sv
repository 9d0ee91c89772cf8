// Input buffer: the west input register, READY, and six two-port macros holding rows by index.
// A registered row is accepted while fewer than 128 rows lie between the oldest row that the
// feeder still needs and the next free index, or while exactly 128 do and the oldest row's own
// slot runs in this cycle, which frees that row's address at the edge that writes the new row.
// An accepted row is written at that edge at address r mod 128. The write side never stops, so
// late rows keep arriving during a stall.
module dfe_input_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic         init_done,

  // input rows, west edge
  input  logic         in_valid,
  input  logic [383:0] in_row,

  // feeder side
  input  logic [7:0]   oldest_row,
  input  logic         oldest_release,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [383:0] read_data,

  // status
  output logic         ready,
  output logic [7:0]   write_count,
  output logic [7:0]   occupancy,
  output logic         row_accepted,
  output logic         row_dropped
);

  import dfe_pkg::*;

  localparam int MACROS = ROW_BITS / 64;

  // The reset synchronizer releases the engine two edges after rst_n is first sampled high, so
  // the count is two short of the edge at which READY rises.
  localparam int READY_EDGE = 200;
  localparam logic [7:0] READY_COUNT = 8'(READY_EDGE - 2);

  // west input register
  logic         in_valid_q;
  logic [383:0] in_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_row_q <= in_row;
  end

  // ready after the initial tap set
  logic [7:0] ready_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= 8'd0;
      ready <= 1'b0;
    end else begin
      if (ready_count != READY_COUNT) begin
        ready_count <= ready_count + 8'd1;
      end
      if (ready_count == READY_COUNT && init_done) begin
        ready <= 1'b1;
      end
    end
  end

  // accept or drop
  // The occupancy is at most 128: at 128 a row is accepted only in a cycle whose edge also
  // moves the oldest row on.
  logic room;

  assign occupancy = write_count - oldest_row;
  assign room = ~occupancy[7] | (occupancy == 8'd128 & oldest_release);
  assign row_accepted = in_valid_q & ready & room;
  assign row_dropped = in_valid_q & ready & ~room;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 8'd0;
    end else if (row_accepted) begin
      write_count <= write_count + 8'd1;
    end
  end

  // row macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    dfe_ram_2p_128x64 u_ram (
      .clk           (clk),
      .scan_enable   (scan_enable),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64]),
      .write_enable  (row_accepted),
      .write_address (write_count[6:0]),
      .write_data    (in_row_q[64*m +: 64])
    );
  end

endmodule
