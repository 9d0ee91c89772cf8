module dfe_top (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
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

endmodule
