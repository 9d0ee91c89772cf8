// Single-port 256x128 memory: fakeram_256x128, clocked only with chip enable.
module dfe_ram_1p_256x128 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  dfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
