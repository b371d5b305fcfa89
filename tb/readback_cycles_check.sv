`timescale 1ns/1ps

// bound into the RTL only: the constraints give the paths from the readback
// select registers (selected, selected_half) to the readback result
// registers (readback_result, readback_complete) two clk periods, which holds
// while the result registers never load at the edge after the select
// registers load. The select registers load through u_select_gate (enable
// readback_start or the reset) and the result registers through
// u_result_gate (enable readback_finish or the reset); under the reset the
// result takes its reset value, whatever the select holds.
module readback_cycles_check (
  input logic clk,
  input logic c_rst,
  input logic readback_start,
  input logic readback_finish
);

  logic select_loaded = 1'b0;
  int unsigned results = 0;

  always @(posedge clk) begin
    if (readback_finish && !c_rst) begin
      results++;
      if (select_loaded)
        $error("%m: the readback result loads one edge after the readback select");
    end
    select_loaded <= readback_start || c_rst;
  end

  final $display("readback_cycles_check: %0d readback results loaded in %m", results);

endmodule

bind ffe_config_crossing readback_cycles_check u_readback_cycles_check (
  .clk            (clk),
  .c_rst          (c_rst),
  .readback_start (readback_start),
  .readback_finish(readback_finish)
);
