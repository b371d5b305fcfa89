`timescale 1ns/1ps

// bound into the RTL only: the netlists have no ffe_adapt_engine
module engine_reset_check
  import ffe_pkg::*;
(
  input logic       clk,
  input logic [1:0] correlate_reset,
  input logic [7:0] disagreement [LANES][GROUP]
);

  logic [1:0] reset_seen = 2'b00;

  // the correlators reload at the first row of every pass, so their reset is seen nowhere else
  always @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (reset_seen[half]) begin
        for (int lane = half * LANES / 2; lane < (half + 1) * LANES / 2; lane++) begin
          for (int group = 0; group < GROUP; group++) begin
            if (disagreement[lane][group] !== 8'd0)
              $error("%m: correlator %0d, %0d not cleared by its reset copy", lane, group);
          end
        end
      end
    end
    reset_seen <= correlate_reset;
  end

endmodule

bind ffe_adapt_engine engine_reset_check u_reset_check (
  .clk            (clk),
  .correlate_reset(correlate_reset),
  .disagreement   (disagreement)
);
