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

endmodule
