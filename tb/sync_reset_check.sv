`timescale 1ns/1ps

// bound into the RTL only: the netlists have no ffe_sync
module sync_reset_check (
  input logic clk,
  input logic rst,
  input logic stage1,
  input logic stage2
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && (stage1 !== 1'b0 || stage2 !== 1'b0))
      $error("%m: synchronizer not cleared by its reset: %b %b", stage1, stage2);
    reset_seen <= rst;
  end

endmodule

bind ffe_sync sync_reset_check u_reset_check (
  .clk   (clk),
  .rst   (rst),
  .stage1(stage1),
  .stage2(stage2)
);
