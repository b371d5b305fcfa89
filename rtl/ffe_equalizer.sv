module ffe_equalizer
  import ffe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          t0_valid,
  input  logic                          m1_valid,
  input  logic                          m2_valid,
  input  logic [TAPS-1:0]               tap_enable,
  input  logic [TAPS-1:0][TAP_W-1:0]    taps,
  input  logic [TAPS-1:0][SAMPLE_W-1:0] samples,
  output logic [SUM_W-1:0]              sum
);

  // products (M1)
  logic [TAPS-1:0][PROD_W-1:0] products;
  logic [TAPS-1:0][SUM_W-1:0] extended;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    ffe_booth_product u_product (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (t0_valid),
      .tap_enable(tap_enable[tap]),
      .tap       (taps[tap]),
      .sample    (samples[tap]),
      .product   (products[tap])
    );

    assign extended[tap] = {{(SUM_W-PROD_W){products[tap][PROD_W-1]}}, products[tap]};
  end

  // carry-save sum (M2)
  logic [SUM_W-1:0] tree_sum;
  logic [SUM_W-1:0] tree_carry;
  logic [SUM_W-1:0] m2_sum;
  logic [SUM_W-1:0] m2_carry;
  logic m2_clk;

  ffe_csa_tree #(
    .ROWS (TAPS),
    .WIDTH(SUM_W)
  ) u_tree (
    .rows (extended),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  ffe_clock_gate u_m2_gate (
    .clk        (clk),
    .enable     (~rst_n | m1_valid),
    .test_enable(scan_en),
    .gated_clk  (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    if (!rst_n) begin
      m2_sum <= '0;
      m2_carry <= '0;
    end else begin
      m2_sum <= tree_sum;
      m2_carry <= tree_carry;
    end
  end

  // sum (S1)
  logic s1_clk;

  ffe_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (~rst_n | m2_valid),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= m2_sum + m2_carry;
    end
  end

endmodule
