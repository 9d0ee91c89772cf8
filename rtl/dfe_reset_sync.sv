// Reset synchronizer: an active-low pin in, an active-high synchronous reset out.
// Assertion and release both take two edges, since no scan flop has an asynchronous reset.
// With ASYNC_ASSERT set, the pin clears both flops at once and release still takes two edges.
// That form carries one domain's reset into a slower domain, where a pulse can fall between
// two edges, and its two flops stay off the scan chains.
module dfe_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_pin) begin
      if (!rst_n_pin) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= rst_n_pin;
      stage2 <= stage1;
    end
  end

  assign rst = ~stage2;

endmodule
