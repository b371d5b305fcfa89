module ffe_slicer
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  s1_valid,
  input  logic                  freeze,
  input  logic [3:0][SUM_W-1:0] sums,
  input  logic [2:0][CFG_W-1:0] thresholds,
  input  logic [3:0][CFG_W-1:0] levels,
  output logic [7:0]            dec_data,
  output logic [3:0]            err_sign
);

  logic [7:0] decision;
  logic [3:0] below;
  logic adapting;

  assign adapting = ~freeze;

  for (genvar sub = 0; sub < 4; sub++) begin : g_sub
    logic signed [SUM_W-1:0] value;
    logic [SUM_W-1:0] error_operand;
    logic [2:0] reached;
    logic [3:0] negative;
    logic [1:0] count;

    assign value = sums[sub];

    // thresholds reached, in any order
    for (genvar index = 0; index < 3; index++) begin : g_threshold
      logic signed [CFG_W-1:0] threshold;

      assign threshold = thresholds[index];
      assign reached[index] = value >= threshold;
    end

    assign count = {1'b0, reached[0]} + {1'b0, reached[1]} + {1'b0, reached[2]};

    // the error is taken against all four levels beside the compares and
    // the decided sign is picked after, so no adder follows the compares.
    // 19 bits, so that no pair of 18-bit codes wraps.
    // while frozen the subtractors see a zero sum
    ffe_isolation #(
      .WIDTH(SUM_W)
    ) u_isolation (
      .data    (value),
      .enable  (adapting),
      .isolated(error_operand)
    );

    for (genvar index = 0; index < 4; index++) begin : g_level
      logic [ERR_W-1:0] error;

      assign error = {error_operand[SUM_W-1], error_operand} - {levels[index][CFG_W-1], levels[index]};
      assign negative[index] = error[ERR_W-1];
    end

    assign decision[2*sub+1:2*sub] = count;
    assign below[sub] = negative[count];
  end

  // decision register (D1)
  logic d1_clk;

  ffe_clock_gate u_gate (
    .clk        (clk),
    .enable     (~rst_n | s1_valid),
    .test_enable(scan_en),
    .gated_clk  (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    if (!rst_n) begin
      dec_data <= '0;
    end else begin
      dec_data <= decision;
    end
  end

  // error sign register (D1), held while frozen
  logic error_clk;

  ffe_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (~rst_n | (s1_valid & adapting)),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      err_sign <= '0;
    end else begin
      err_sign <= below;
    end
  end

endmodule
