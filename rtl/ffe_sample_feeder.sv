module ffe_sample_feeder
  import ffe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  c_rst,
  input  logic                                  scan_en,
  input  logic                                  ready,
  input  logic                                  adc_valid,
  input  logic [LANES*SAMPLE_W-1:0]             adc_data,
  output logic                                  win_valid,
  output logic [TILES-1:0][WIN*SAMPLE_W-1:0]    win_data,
  output logic                                  sample_valid,
  output logic [LANES-1:0]                      sample_sign
);

  localparam int SPAN = LANES / TILES;

  logic                               accepted;
  logic                               retimed_valid;
  logic [LANES-1:0][SAMPLE_W-1:0]     retimed;
  logic                               ordered_valid;
  logic [LANES-1:0][SAMPLE_W-1:0]     ordered;
  logic [POST-1:0][SAMPLE_W-1:0]      history;
  logic [PRE-1:0][SAMPLE_W-1:0]       lookahead;
  logic                               history_clk;

  // slot s carries sub-channel bitrev5(s), and the reverse holds too
  function automatic int reverse5(input logic [4:0] value);
    return int'({value[0], value[1], value[2], value[3], value[4]});
  endfunction

  assign accepted = adc_valid && ready;

  // valid flags
  always_ff @(posedge clk) begin
    if (c_rst) begin
      retimed_valid <= 1'b0;
      ordered_valid <= 1'b0;
    end else begin
      retimed_valid <= accepted;
      ordered_valid <= retimed_valid;
    end
  end

  // A1 at the pins, in slot order, and A2 in sub-channel order
  for (genvar group = 0; group < TILES; group++) begin : g_group
    logic                           retime_clk;
    logic                           order_clk;
    logic [SPAN-1:0][SAMPLE_W-1:0]  slot_sample;
    logic [SPAN-1:0][SAMPLE_W-1:0]  lane_sample;

    ffe_clock_gate u_retime_gate (
      .clk        (clk),
      .enable     (accepted || c_rst),
      .test_enable(scan_en),
      .gated_clk  (retime_clk)
    );

    always_ff @(posedge retime_clk) begin
      if (c_rst) begin
        slot_sample <= '0;
      end else begin
        slot_sample <= adc_data[SPAN*SAMPLE_W*group +: SPAN*SAMPLE_W];
      end
    end

    ffe_clock_gate u_order_gate (
      .clk        (clk),
      .enable     (retimed_valid || c_rst),
      .test_enable(scan_en),
      .gated_clk  (order_clk)
    );

    always_ff @(posedge order_clk) begin
      if (c_rst) begin
        lane_sample <= '0;
      end else begin
        for (int index = 0; index < SPAN; index++) begin
          lane_sample[index] <= retimed[reverse5(5'(SPAN * group + index))];
        end
      end
    end

    assign retimed[SPAN*group +: SPAN] = slot_sample;
    assign ordered[SPAN*group +: SPAN] = lane_sample;
  end

  // last post-cursor span of the previous cycle, zero if it was not accepted
  ffe_clock_gate u_history_gate (
    .clk        (clk),
    .enable     (retimed_valid || c_rst),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (c_rst || !ordered_valid) begin
      history <= '0;
    end else begin
      history <= ordered[LANES-1 -: POST];
    end
  end

  // first pre-cursor span of the next cycle, zero if it was not accepted
  for (genvar lane = 0; lane < PRE; lane++) begin : g_lookahead
    assign lookahead[lane] = retimed_valid ? retimed[reverse5(5'(lane))] : '0;
  end

  // tile windows
  for (genvar tile = 0; tile < TILES; tile++) begin : g_window
    for (genvar sample = 0; sample < WIN; sample++) begin : g_sample
      localparam int POSITION = SPAN * tile - POST + sample;

      if (POSITION < 0) begin : g_history
        assign win_data[tile][SAMPLE_W*sample +: SAMPLE_W] = history[POSITION + POST];
      end else if (POSITION < LANES) begin : g_current
        assign win_data[tile][SAMPLE_W*sample +: SAMPLE_W] = ordered[POSITION];
      end else begin : g_next
        assign win_data[tile][SAMPLE_W*sample +: SAMPLE_W] = lookahead[POSITION - LANES];
      end
    end
  end

  assign win_valid = ordered_valid;

  // sample signs for capture
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sign
    assign sample_sign[lane] = ordered[lane][SAMPLE_W-1];
  end

  assign sample_valid = ordered_valid;

endmodule
