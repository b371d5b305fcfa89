module ffe_reset_ctrl
  import ffe_pkg::*;
(
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             rst_ring_n,
  output logic             c_rst,
  output logic             c_rring,
  output logic             r_rst,
  output logic             r_rclk,
  output logic [TILES-1:0] tile_rst_n
);

  logic compute_released;
  logic ring_released;
  logic ring_released_seen;
  logic compute_released_seen;

  // reset pins
  ffe_reset_sync u_compute_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(compute_released)
  );

  ffe_reset_sync u_ring_sync (
    .clk     (ring_clk),
    .async_in(rst_ring_n),
    .sync_out(ring_released)
  );

  // reset state of the other domain
  ffe_reset_sync u_ring_state_sync (
    .clk     (clk),
    .async_in(ring_released),
    .sync_out(ring_released_seen)
  );

  ffe_reset_sync u_compute_state_sync (
    .clk     (ring_clk),
    .async_in(compute_released),
    .sync_out(compute_released_seen)
  );

  assign c_rst = !compute_released;
  assign c_rring = !ring_released_seen;
  assign r_rst = !ring_released;
  assign r_rclk = !compute_released_seen;

  // one register per tile so that each can sit at its tile
  always_ff @(posedge clk) begin
    if (c_rst) begin
      tile_rst_n <= '0;
    end else begin
      tile_rst_n <= '1;
    end
  end

endmodule
