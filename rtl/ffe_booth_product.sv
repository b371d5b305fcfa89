module ffe_booth_product
  import ffe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                load,
  input  logic                tap_enable,
  input  logic [TAP_W-1:0]    tap,
  input  logic [SAMPLE_W-1:0] sample,
  output logic [PROD_W-1:0]   product
);

  localparam int DIGITS = TAP_W / 2;
  localparam int PP_W = SAMPLE_W + 2;

  logic active;
  logic live;

  assign active = tap_enable & (|tap);

  // operand isolation
  // the digit selects below leave the enable out, so the zero operand alone
  // zeroes a disabled tap's product
  logic [SAMPLE_W-1:0] operand;

  ffe_isolation #(
    .WIDTH(SAMPLE_W)
  ) u_isolation (
    .data    (sample),
    .enable  (tap_enable),
    .isolated(operand)
  );

  // radix-4 recoding of the tap
  logic [TAP_W:0] padded;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign padded = {tap, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low = padded[2*digit];
    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
  end

  // partial products, one's complement with the increment in a later row
  logic [DIGITS-1:0][PP_W-1:0] partial;
  logic [PP_W-1:0] single;
  logic [PP_W-1:0] double;

  assign single = {{2{operand[SAMPLE_W-1]}}, operand};
  assign double = {operand[SAMPLE_W-1], operand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    logic [PP_W-1:0] magnitude;

    assign magnitude = ({PP_W{one[digit]}} & single) | ({PP_W{two[digit]}} & double);
    assign partial[digit] = magnitude ^ {PP_W{negative[digit]}};
  end

  // rows aligned to the product, each increment in a hole of the next row
  logic [DIGITS:0][PROD_W-1:0] rows;

  assign rows[0] = {{(PROD_W-PP_W){partial[0][PP_W-1]}}, partial[0]};
  assign rows[1] = {{(PROD_W-PP_W-2){partial[1][PP_W-1]}}, partial[1], 1'b0, negative[0]};
  assign rows[2] = {{(PROD_W-PP_W-4){partial[2][PP_W-1]}}, partial[2], 1'b0, negative[1], 2'b0};
  assign rows[3] = {partial[3], 1'b0, negative[2], 4'b0};
  assign rows[4] = {{(PROD_W-7){1'b0}}, negative[3], 6'b0};

  logic [PROD_W-1:0] row_sum;
  logic [PROD_W-1:0] row_carry;
  logic [PROD_W-1:0] product_next;

  ffe_csa_tree #(
    .ROWS (DIGITS + 1),
    .WIDTH(PROD_W)
  ) u_rows (
    .rows (rows),
    .sum  (row_sum),
    .carry(row_carry)
  );

  assign product_next = row_sum + row_carry;

  // product register
  // an inactive tap loads its zero product once and then stays gated, so a
  // gated register never holds a stale product
  logic load_enable;
  logic gated_clk;

  assign load_enable = ~rst_n | (load & active) | (~active & live);

  ffe_clock_gate u_gate (
    .clk        (clk),
    .enable     (load_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product <= '0;
      live <= 1'b0;
    end else begin
      product <= product_next;
      live <= active;
    end
  end

endmodule
