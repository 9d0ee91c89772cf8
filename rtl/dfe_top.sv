module dfe_top (
  input  logic         clk,
  input  logic         reg_clk,
  // rst_n is sampled by its own synchronizer and clears the register side's copy directly
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         reg_rst_n,

  // input rows, west edge
  input  logic         in_valid,
  input  logic [383:0] in_row,

  // output rows, east edge
  output logic         out_valid,
  output logic [319:0] out_row,

  // register port, south edge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan, south edge: chains 0 to 15 in the tiles, 16 to 19 on clk, 20 on reg_clk
  input  logic         scan_enable,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // resets
  logic engine_rst;
  logic register_rst;
  logic tile_rst;

  dfe_reset_sync u_engine_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (engine_rst)
  );

  dfe_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst       (register_rst)
  );

  always_ff @(posedge clk) begin
    tile_rst <= engine_rst;
  end

  // Each end of the register port also sees the other domain's reset, so that neither end
  // starts a transfer while the other is in reset. An rst_n pulse can fall between two reg_clk
  // edges, so the register side's copy is asserted asynchronously.
  logic engine_rst_on_reg_clk;
  logic register_rst_on_clk;

  dfe_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_engine_reset_to_port (
    .clk       (reg_clk),
    .rst_n_pin (rst_n),
    .rst       (engine_rst_on_reg_clk)
  );

  dfe_reset_sync u_register_reset_to_engine (
    .clk       (clk),
    .rst_n_pin (reg_rst_n),
    .rst       (register_rst_on_clk)
  );

  // input buffer
  logic         ready;
  logic         init_done;
  logic [7:0]   write_count;
  logic [7:0]   oldest_row;
  logic         oldest_release;
  logic [7:0]   occupancy;
  logic         row_accepted;
  logic         row_dropped;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [383:0] read_data;

  dfe_input_buffer u_input_buffer (
    .clk            (clk),
    .rst            (engine_rst),
    .scan_enable    (scan_enable),
    .init_done      (init_done),
    .in_valid       (in_valid),
    .in_row         (in_row),
    .oldest_row     (oldest_row),
    .oldest_release (oldest_release),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .ready          (ready),
    .write_count    (write_count),
    .occupancy      (occupancy),
    .row_accepted   (row_accepted),
    .row_dropped    (row_dropped)
  );

  // feeder and enable
  logic         enable;
  logic         running;
  logic         frame_start;
  logic [7:0]   frame_phase;
  logic [4:0]   start_rows;
  logic [383:0] tap_set;
  logic [383:0] row_data;
  logic [7:0]   row_load;
  logic [7:0]   row_start;
  logic [7:0]   row_next;
  logic [95:0]  tap_data;
  logic [1:0]   tap_beat;
  logic [7:0]   tap_load;

  dfe_feeder u_feeder (
    .clk            (clk),
    .rst            (engine_rst),
    .ready          (ready),
    .write_count    (write_count),
    .oldest_row     (oldest_row),
    .oldest_release (oldest_release),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .start_rows     (start_rows),
    .tap_set        (tap_set),
    .enable         (enable),
    .running        (running),
    .frame_start    (frame_start),
    .frame_phase    (frame_phase),
    .row_data       (row_data),
    .row_load       (row_load),
    .row_start      (row_start),
    .row_next       (row_next),
    .tap_data       (tap_data),
    .tap_beat       (tap_beat),
    .tap_load       (tap_load)
  );

  // tiles
  logic [7:0]   soft_valid;
  logic [159:0] soft_data;
  logic [7:0]   tile_sample_valid;
  logic [223:0] tile_sample_data;

  dfe_tile u_tile0 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[0]),
    .row_start    (row_start[0]),
    .row_next     (row_next[0]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[0]),
    .soft_valid   (soft_valid[0]),
    .soft_data    (soft_data[19:0]),
    .sample_valid (tile_sample_valid[0]),
    .sample_data  (tile_sample_data[27:0]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  dfe_tile u_tile1 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[1]),
    .row_start    (row_start[1]),
    .row_next     (row_next[1]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[1]),
    .soft_valid   (soft_valid[1]),
    .soft_data    (soft_data[39:20]),
    .sample_valid (tile_sample_valid[1]),
    .sample_data  (tile_sample_data[55:28]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  dfe_tile u_tile2 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[2]),
    .row_start    (row_start[2]),
    .row_next     (row_next[2]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[2]),
    .soft_valid   (soft_valid[2]),
    .soft_data    (soft_data[59:40]),
    .sample_valid (tile_sample_valid[2]),
    .sample_data  (tile_sample_data[83:56]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  dfe_tile u_tile3 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[3]),
    .row_start    (row_start[3]),
    .row_next     (row_next[3]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[3]),
    .soft_valid   (soft_valid[3]),
    .soft_data    (soft_data[79:60]),
    .sample_valid (tile_sample_valid[3]),
    .sample_data  (tile_sample_data[111:84]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  dfe_tile u_tile4 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[4]),
    .row_start    (row_start[4]),
    .row_next     (row_next[4]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[4]),
    .soft_valid   (soft_valid[4]),
    .soft_data    (soft_data[99:80]),
    .sample_valid (tile_sample_valid[4]),
    .sample_data  (tile_sample_data[139:112]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  dfe_tile u_tile5 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[5]),
    .row_start    (row_start[5]),
    .row_next     (row_next[5]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[5]),
    .soft_valid   (soft_valid[5]),
    .soft_data    (soft_data[119:100]),
    .sample_valid (tile_sample_valid[5]),
    .sample_data  (tile_sample_data[167:140]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  dfe_tile u_tile6 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[6]),
    .row_start    (row_start[6]),
    .row_next     (row_next[6]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[6]),
    .soft_valid   (soft_valid[6]),
    .soft_data    (soft_data[139:120]),
    .sample_valid (tile_sample_valid[6]),
    .sample_data  (tile_sample_data[195:168]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12])
  );

  dfe_tile u_tile7 (
    .clk          (clk),
    .rst          (tile_rst),
    .enable       (enable),
    .row_data     (row_data),
    .row_load     (row_load[7]),
    .row_start    (row_start[7]),
    .row_next     (row_next[7]),
    .tap_data     (tap_data),
    .tap_beat     (tap_beat),
    .tap_load     (tap_load[7]),
    .soft_valid   (soft_valid[7]),
    .soft_data    (soft_data[159:140]),
    .sample_valid (tile_sample_valid[7]),
    .sample_data  (tile_sample_data[223:196]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14])
  );

  // Top chains are stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[20:16];
  assign scan_out[20:16] = '0;

  // sample returns
  // These registers move with the engine, so the adaptation sees each beat in exactly one
  // enabled cycle, one enabled cycle after the tile sent it.
  logic [7:0]   sample_valid;
  logic [223:0] sample_data;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      sample_valid <= '0;
    end else if (enable) begin
      sample_valid <= tile_sample_valid;
    end
  end

  logic sample_clk;

  dfe_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= tile_sample_data;
  end

  // output reorder
  dfe_reorder u_reorder (
    .clk         (clk),
    .rst         (engine_rst),
    .enable      (enable),
    .scan_enable (scan_enable),
    .soft_valid  (soft_valid),
    .soft_data   (soft_data),
    .out_valid   (out_valid),
    .out_row     (out_row)
  );

  // adaptation
  logic         adapt_en;
  logic [3:0]   step_shift;
  logic         acc_req;
  logic         acc_write;
  logic [5:0]   acc_index;
  logic [27:0]  acc_wdata;
  logic         acc_done;
  logic [27:0]  acc_rdata;
  logic [31:0]  tap_updates;
  logic [23:0]  noise_x;
  logic [23:0]  noise_y;

  dfe_adapt u_adapt (
    .clk          (clk),
    .rst          (engine_rst),
    .enable       (enable),
    .scan_enable  (scan_enable),
    .running      (running),
    .frame_start  (frame_start),
    .frame_phase  (frame_phase),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .adapt_en     (adapt_en),
    .step_shift   (step_shift),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_index    (acc_index),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .init_done    (init_done),
    .tap_set      (tap_set),
    .tap_updates  (tap_updates),
    .noise_x      (noise_x),
    .noise_y      (noise_y)
  );

  // control and register port
  dfe_ctrl u_ctrl (
    .clk            (clk),
    .rst            (engine_rst),
    .reg_clk        (reg_clk),
    .reg_rst        (register_rst),
    .reg_rst_on_clk (register_rst_on_clk),
    .rst_on_reg_clk (engine_rst_on_reg_clk),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .ready          (ready),
    .running        (running),
    .overflow_event (row_dropped),
    .row_accepted   (row_accepted),
    .row_sent       (out_valid),
    .stall          (running & ~enable),
    .occupancy      (occupancy),
    .tap_updates    (tap_updates),
    .noise_x        (noise_x),
    .noise_y        (noise_y),
    .tap_set        (tap_set),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_index      (acc_index),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .adapt_en       (adapt_en),
    .step_shift     (step_shift),
    .start_rows     (start_rows)
  );

endmodule
