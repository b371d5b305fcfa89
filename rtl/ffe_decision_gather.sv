module ffe_decision_gather
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  c_rst,
  input  logic                  scan_en,
  input  logic [TILES-1:0]      tile_dec_valid,
  input  logic [TILES-1:0][7:0] tile_dec_data,
  output logic                  dec_valid,
  output logic [2*LANES-1:0]    dec_data
);

  // G1, one gate per tile so that each tile's valid loads its own bits
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic       gather_clk;
    logic [7:0] decision;

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (tile_dec_valid[tile] || c_rst),
      .test_enable(scan_en),
      .gated_clk  (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      if (c_rst) begin
        decision <= '0;
      end else begin
        decision <= tile_dec_data[tile];
      end
    end

    assign dec_data[8*tile +: 8] = decision;
  end

  // every tile carries the same valid, the eastmost is nearest the pins
  always_ff @(posedge clk) begin
    if (c_rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= tile_dec_valid[TILES-1];
    end
  end

endmodule
