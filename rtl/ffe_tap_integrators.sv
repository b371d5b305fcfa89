module ffe_tap_integrators
  import ffe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [TAPS-1:0]                 tap_rst_n,
  input  logic                            scan_en,
  input  logic                            upd_valid,
  input  logic [TAPS-1:0]                 upd_hit,
  input  logic [7:0]                      upd_dir,
  input  logic [TAPS-1:0]                 tap_enable,
  input  logic [STEP_W-1:0]               step,
  input  logic [5:0]                      rb_select,
  output logic [3:0][TAPS-1:0][TAP_W-1:0] taps,
  output logic [INTEG_W-1:0]              rb_data
);

  localparam logic [INTEG_W-1:0] MAXIMUM = {1'b0, {(INTEG_W-1){1'b1}}};
  localparam logic [INTEG_W-1:0] MINIMUM = {1'b1, {(INTEG_W-1){1'b0}}};

  logic [INTEG_W-1:0] integrators [4][TAPS];

  // step size and saturation limits
  // the limits change only with the step, so the range compares run beside
  // the adder rather than after it. this keeps the path from the update
  // ports to the integrators short.
  logic large_step;
  logic [INTEG_W-1:0] increment;
  logic [INTEG_W-1:0] decrement;
  logic signed [INTEG_W-1:0] upper_limit;
  logic signed [INTEG_W-1:0] lower_limit;

  assign large_step = step >= STEP_W'(INTEG_W);
  assign increment = INTEG_W'(1) << step;
  assign decrement = -increment;
  assign upper_limit = MAXIMUM - increment;
  assign lower_limit = MINIMUM + increment;

  // one saturating adder per sub-channel
  logic [3:0][INTEG_W-1:0] next;

  for (genvar sub = 0; sub < 4; sub++) begin : g_adder
    logic signed [INTEG_W-1:0] current;
    logic [1:0] direction;
    logic [INTEG_W-1:0] delta;
    logic [INTEG_W-1:0] moved;
    logic saturate_high;
    logic saturate_low;

    always_comb begin
      current = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        current |= integrators[sub][tap] & {INTEG_W{upd_hit[tap]}};
      end
    end

    assign direction = upd_dir[2*sub+1:2*sub];

    always_comb begin
      case (direction)
        2'b01: delta = increment;
        2'b10: delta = decrement;
        default: delta = '0;
      endcase
    end

    assign moved = current + delta;
    assign saturate_high = (direction == 2'b01) & (large_step | (current > upper_limit));
    assign saturate_low = (direction == 2'b10) & (large_step | (current < lower_limit));

    always_comb begin
      if (saturate_high) begin
        next[sub] = MAXIMUM;
      end else if (saturate_low) begin
        next[sub] = MINIMUM;
      end else begin
        next[sub] = moved;
      end
    end
  end

  // integrators, one gate per tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam logic [INTEG_W-1:0] RESET_VALUE = (tap == PRE) ? MAIN_INTEG_RESET : '0;

    logic update;
    logic gated_clk;
    logic [3:0][INTEG_W-1:0] value;

    assign update = upd_valid & upd_hit[tap] & tap_enable[tap];

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (~tap_rst_n[tap] | update),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!tap_rst_n[tap]) begin
        value <= {4{RESET_VALUE}};
      end else begin
        value <= next;
      end
    end

    for (genvar sub = 0; sub < 4; sub++) begin : g_sub
      assign integrators[sub][tap] = value[sub];
      assign taps[sub][tap] = value[sub][INTEG_W-1:INTEG_W-TAP_W];
    end
  end

  // readback
  logic [INTEG_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int sub = 0; sub < 4; sub++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        selected |= integrators[sub][tap] & {INTEG_W{rb_select == {2'(sub), 4'(tap)}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_data <= '0;
    end else begin
      rb_data <= selected;
    end
  end

endmodule
