// Output reorder: puts each chain's soft symbols back into rows in stream order.
// Tile returns are captured with the enable of their cycle, so a symbol counts once however long
// a stall lasts. Each 64-bit macro word is written as soon as its last symbol arrives, which
// leaves a chain only its four newest symbols to keep. Warm-up rows are never written, and a row
// is sent once it and every row before it are complete.
module dfe_reorder (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         scan_enable,

  // tile returns
  input  logic [7:0]   soft_valid,
  input  logic [159:0] soft_data,

  // output rows, east edge
  output logic         out_valid,
  output logic [319:0] out_row
);

  import dfe_pkg::*;

  localparam int MACROS = OUT_ROW_BITS / 64;
  localparam int WINDOW_SYMBOLS = 4;
  localparam int WINDOW_BITS = WINDOW_SYMBOLS * SOFT_SYMBOL_BITS;

  // from a sub-block's last new row to the first new row of the chain's next sub-block
  localparam logic [6:0] CHAIN_ROW_STEP = 7'(CHAINS * ROWS_PER_SUBBLOCK - ROWS_PER_SUBBLOCK + 1);

  // return registers
  logic         enable_q;
  logic [7:0]   soft_valid_q;
  logic [159:0] soft_data_q;
  logic [7:0]   symbol_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      soft_valid_q <= '0;
    end else begin
      enable_q <= enable;
      soft_valid_q <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    soft_data_q <= soft_data;
  end

  assign symbol_taken = soft_valid_q & {CHAINS{enable_q}};

  // symbol windows
  // Word m of a row is bits [64m + 63 : 64m], which are bits [4m + 63 : 4m] of the window once
  // it holds symbols 3m to 3m + 3.
  logic [7:0]             symbol_count [CHAINS];
  logic [WINDOW_BITS-1:0] window [CHAINS];
  logic [MACROS-1:0]      word_done [CHAINS];
  logic [7:0]             row_last;
  logic [6:0]             row_address [CHAINS];
  logic [4:0]             rows_written [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic [3:0]             symbol;
    logic                   new_row;
    logic                   window_clk;
    logic [WINDOW_BITS-1:0] symbols;

    assign symbol = symbol_count[c][3:0];
    assign new_row = symbol_count[c][7:4] != 4'd0;

    dfe_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (symbol_taken[c]),
      .test_enable (scan_enable),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      symbols <= {soft_data_q[SOFT_SYMBOL_BITS*c +: SOFT_SYMBOL_BITS], symbols[WINDOW_BITS-1:SOFT_SYMBOL_BITS]};
    end

    assign window[c] = symbols;

    always_ff @(posedge clk) begin
      if (rst) begin
        symbol_count[c] <= 8'd0;
        word_done[c] <= '0;
        row_last[c] <= 1'b0;
      end else begin
        if (symbol_taken[c]) begin
          symbol_count[c] <= symbol_count[c] + 8'd1;
        end
        for (int m = 0; m < MACROS; m++) begin
          word_done[c][m] <= symbol_taken[c] && new_row && symbol == 4'(3 * m + 3);
        end
        row_last[c] <= symbol_count[c][7:4] == 4'd15;
      end
    end

    // row address, stepped after a row's last word
    logic       address_clk;
    logic [6:0] address;
    logic [4:0] written;

    dfe_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (rst || word_done[c][MACROS-1]),
      .test_enable (scan_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (rst) begin
        address <= 7'(ROWS_PER_SUBBLOCK * c);
        written <= 5'd0;
      end else begin
        address <= address + (row_last[c] ? CHAIN_ROW_STEP : 7'd1);
        written <= written + 5'd1;
      end
    end

    assign row_address[c] = address;
    assign rows_written[c] = written;
  end

  // write ports
  // The chains reach a given symbol in different cycles, so each macro takes at most one word.
  logic [MACROS-1:0] write_enable;
  logic [6:0]        write_address [MACROS];
  logic [63:0]       write_data [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_enable[m] = 1'b0;
      write_address[m] = '0;
      write_data[m] = '0;
      for (int c = 0; c < CHAINS; c++) begin
        write_enable[m] = write_enable[m] | word_done[c][m];
        write_address[m] = write_address[m] | (row_address[c] & {7{word_done[c][m]}});
        write_data[m] = write_data[m] | (window[c][4*m +: 64] & {64{word_done[c][m]}});
      end
    end
  end

  // read side, never frozen
  // Row 15b + j is the chain's row 15f + j with f = b div 8, and it is complete once that chain
  // has written more rows. A chain is never more than 15 rows ahead of or behind the reader, so
  // five-bit counts are enough.
  logic [6:0]   read_pointer;
  logic [2:0]   read_chain;
  logic [3:0]   read_row;
  logic [4:0]   read_frame_rows;
  logic [4:0]   read_margin;
  logic         read_now;
  logic         read_pending;
  logic [319:0] read_data;

  assign read_margin = rows_written[read_chain] - (read_frame_rows + {1'b0, read_row}) - 5'd1;
  assign read_now = read_margin < 5'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 7'd0;
      read_chain <= 3'd0;
      read_row <= 4'd0;
      read_frame_rows <= 5'd0;
      read_pending <= 1'b0;
    end else begin
      if (read_now) begin
        read_pointer <= read_pointer + 7'd1;
        if (read_row == 4'(ROWS_PER_SUBBLOCK - 1)) begin
          read_row <= 4'd0;
          read_chain <= read_chain + 3'd1;
          if (read_chain == 3'(CHAINS - 1)) begin
            read_frame_rows <= read_frame_rows + 5'(ROWS_PER_SUBBLOCK);
          end
        end else begin
          read_row <= read_row + 4'd1;
        end
      end
      read_pending <= read_now;
    end
  end

  // The read gates take read_now straight from the row counts, and their clock runs ahead of
  // the register leaves with the macro pins, so that path has less than a cycle.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    dfe_ram_2p_128x64 u_ram (
      .clk           (clk),
      .scan_enable   (scan_enable),
      .read_enable   (read_now),
      .read_address  (read_pointer),
      .read_data     (read_data[64*m +: 64]),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m])
    );
  end

  // output register, east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_pending;
    end
  end

  logic out_clk;

  dfe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_row <= read_data;
  end

endmodule
