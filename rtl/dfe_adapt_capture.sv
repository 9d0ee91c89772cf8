// Adaptation sample capture.
// Every started tile sends four sample beats for each sub-block, one sub-block a frame, so we
// count beat groups per tile to know which frame a beat belongs to. Group g of tile t is the
// sample of frame g, and we keep it when g mod 8 equals t. It lands in buffer g mod 2, which
// holds it until the history write in the next frame while the following sample fills the other.
module dfe_adapt_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         scan_enable,
  input  logic [7:0]   sample_valid,
  input  logic [223:0] sample_data,
  input  logic         read_parity,
  output logic [111:0] sample_word
);

  localparam int TILES = 8;
  localparam int BEAT_BITS = 28;

  logic [1:0]           beat [TILES];
  logic [2:0]           group [TILES];
  logic [111:0]         buffer [2];
  logic [TILES-1:0]     wanted;
  logic                 take_parity;
  logic [1:0]           take_beat;
  logic [BEAT_BITS-1:0] take_data;
  logic                 stored;
  logic                 stored_parity;
  logic [1:0]           stored_beat;
  logic [BEAT_BITS-1:0] stored_data;

  // beat and group count per tile
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (rst) begin
        beat[tile] <= '0;
        group[tile] <= '0;
      end else if (enable && sample_valid[tile]) begin
        beat[tile] <= beat[tile] + 2'd1;
        if (beat[tile] == 2'd3) begin
          group[tile] <= group[tile] + 3'd1;
        end
      end
    end
  end

  // Wanted beats of two tiles never meet, since their sub-blocks start at least 18 cycles apart.
  always_comb begin
    take_parity = 1'b0;
    take_beat = '0;
    take_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      wanted[tile] = enable && sample_valid[tile] && group[tile] == 3'(tile);
      if (wanted[tile]) begin
        take_parity = take_parity | 1'(tile % 2);
        take_beat = take_beat | beat[tile];
        take_data = take_data | sample_data[BEAT_BITS*tile +: BEAT_BITS];
      end
    end
  end

  // The beat is registered once right after the selection, because the tiles leave the top
  // only part of the cycle for the return route.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 1'b0;
    end else begin
      stored <= |wanted;
    end
  end

  always_ff @(posedge clk) begin
    stored_parity <= take_parity;
    stored_beat <= take_beat;
    stored_data <= take_data;
  end

  // sample buffers, one clock gate an entry
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic                 entry_clk;
      logic [BEAT_BITS-1:0] entry_data;

      dfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (stored && stored_parity == 1'(parity) && stored_beat == 2'(entry)),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= stored_data;
      end

      assign buffer[parity][BEAT_BITS*entry +: BEAT_BITS] = entry_data;
    end
  end

  assign sample_word = buffer[read_parity];

endmodule
