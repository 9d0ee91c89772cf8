// Reset synchronizer: an active-low pin in, an active-high synchronous reset out.
// Assertion and release both take two edges, since no scan flop has an asynchronous reset.
module dfe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
