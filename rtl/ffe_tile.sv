module ffe_tile
  import ffe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    win_valid,
  input  logic [SAMPLE_W*WIN-1:0] win_data,
  output logic                    dec_valid,
  output logic [7:0]              dec_data,
  output logic [3:0]              err_sign,
  input  logic                    cfg_valid,
  input  logic [3:0]              cfg_addr,
  input  logic [CFG_W-1:0]        cfg_data,
  input  logic                    upd_valid,
  input  logic [3:0]              upd_tap,
  input  logic [7:0]              upd_dir,
  output logic [INTEG_W-1:0]      rb_data,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out
);

  // scan is inserted and stitched after synthesis
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // reset pipeline
  // the pin is registered once at the north edge and then once more for
  // each large clock-gate group, next to its gates, so that no reset path
  // crosses the tile in one cycle. the copies are equal registers and keep
  // their attribute so that synthesis does not merge them back into one.
  logic reset_boundary;
  logic window_rst_n;
  logic config_rst_n;
  logic lower_rst_n;
  logic upper_rst_n;
  logic slicer_rst_n;

  always_ff @(posedge clk) begin
    reset_boundary <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    window_rst_n <= reset_boundary;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    config_rst_n <= reset_boundary;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lower_rst_n <= reset_boundary;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    upper_rst_n <= reset_boundary;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slicer_rst_n <= reset_boundary;
  end

  // valid pipeline
  logic t0_valid;
  logic m1_valid;
  logic m2_valid;
  logic s1_valid;

  always_ff @(posedge clk) begin
    if (!window_rst_n) begin
      t0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      s1_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      t0_valid <= win_valid;
      m1_valid <= t0_valid;
      m2_valid <= m1_valid;
      s1_valid <= m2_valid;
      dec_valid <= s1_valid;
    end
  end

  // configuration
  logic [2:0][CFG_W-1:0] thresholds;
  logic [3:0][CFG_W-1:0] levels;
  logic [TAPS-1:0] tap_enable;
  logic [TAPS-1:0] enable_written;
  logic [STEP_W-1:0] step;
  logic [5:0] rb_select;
  logic freeze;

  ffe_tile_config u_config (
    .clk           (clk),
    .rst_n         (config_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .thresholds    (thresholds),
    .levels        (levels),
    .tap_enable    (tap_enable),
    .enable_written(enable_written),
    .step          (step),
    .rb_select     (rb_select),
    .freeze        (freeze)
  );

  // window (T0), one gate per slot
  // a slot loads only while one of its reader taps is enabled. the M1 load
  // after this edge uses the enables written at this edge, so a tap that is
  // being enabled counts already.
  logic [WIN-1:0][SAMPLE_W-1:0] window;
  logic [TAPS-1:0] reading;

  assign reading = tap_enable | enable_written;

  for (genvar slot = 0; slot < WIN; slot++) begin : g_slot
    logic [3:0] reader;
    logic slot_clk;

    // win_valid arrives late in the cycle, so it meets the slot's term only
    // in the last gate ahead of the clock gate
    (* keep *) logic needed;

    for (genvar sub = 0; sub < 4; sub++) begin : g_reader
      localparam int TAP = sub + TAPS - 1 - slot;

      if (TAP >= 0 && TAP < TAPS) begin : g_tap
        assign reader[sub] = reading[TAP];
      end else begin : g_none
        assign reader[sub] = 1'b0;
      end
    end

    assign needed = |reader;

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (~window_rst_n | (win_valid & needed)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!window_rst_n) begin
        window[slot] <= '0;
      end else begin
        window[slot] <= win_data[SAMPLE_W*slot +: SAMPLE_W];
      end
    end
  end

  // update beat, registered at the north edge so that the integrator adders
  // have the whole cycle after it; the tap number is decoded ahead of the
  // register, which takes the decoder off the integrator path
  logic beat_valid;
  logic [TAPS-1:0] upd_hit;
  logic [TAPS-1:0] beat_hit;
  logic [7:0] beat_dir;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!lower_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= upd_valid;
    end
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_hit
    assign upd_hit[tap] = upd_tap == 4'(tap);
  end

  ffe_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (~lower_rst_n | upd_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!lower_rst_n) begin
      beat_hit <= '0;
      beat_dir <= '0;
    end else begin
      beat_hit <= upd_hit;
      beat_dir <= upd_dir;
    end
  end

  // tap integrators
  // the lower taps share their reset copy with the beat and the readback
  localparam int LOWER_TAPS = (TAPS + 1) / 2;

  logic [3:0][TAPS-1:0][TAP_W-1:0] taps;
  logic [TAPS-1:0] tap_rst_n;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_reset
    assign tap_rst_n[tap] = (tap < LOWER_TAPS) ? lower_rst_n : upper_rst_n;
  end

  ffe_tap_integrators u_integrators (
    .clk       (clk),
    .rst_n     (lower_rst_n),
    .tap_rst_n (tap_rst_n),
    .scan_en   (scan_en),
    .upd_valid (beat_valid),
    .upd_hit   (beat_hit),
    .upd_dir   (beat_dir),
    .tap_enable(tap_enable),
    .step      (step),
    .rb_select (rb_select),
    .taps      (taps),
    .rb_data   (rb_data)
  );

  // equalizers
  logic [3:0][SUM_W-1:0] sums;

  for (genvar sub = 0; sub < 4; sub++) begin : g_sub
    logic [TAPS-1:0][SAMPLE_W-1:0] samples;
    logic sub_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      sub_rst_n <= reset_boundary;
    end

    // newest sample of the span on tap 0
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_sample
      assign samples[tap] = window[sub+TAPS-1-tap];
    end

    ffe_equalizer u_equalizer (
      .clk       (clk),
      .rst_n     (sub_rst_n),
      .scan_en   (scan_en),
      .t0_valid  (t0_valid),
      .m1_valid  (m1_valid),
      .m2_valid  (m2_valid),
      .tap_enable(tap_enable),
      .taps      (taps[sub]),
      .samples   (samples),
      .sum       (sums[sub])
    );
  end

  // decisions and error signs (D1)
  ffe_slicer u_slicer (
    .clk       (clk),
    .rst_n     (slicer_rst_n),
    .scan_en   (scan_en),
    .s1_valid  (s1_valid),
    .freeze    (freeze),
    .sums      (sums),
    .thresholds(thresholds),
    .levels    (levels),
    .dec_data  (dec_data),
    .err_sign  (err_sign)
  );

endmodule
