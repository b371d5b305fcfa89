module ffe_tile_config
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic [3:0]            cfg_addr,
  input  logic [CFG_W-1:0]      cfg_data,
  output logic [2:0][CFG_W-1:0] thresholds,
  output logic [3:0][CFG_W-1:0] levels,
  output logic [TAPS-1:0]       tap_enable,
  output logic [TAPS-1:0]       enable_written,
  output logic [STEP_W-1:0]     step,
  output logic [5:0]            rb_select,
  output logic                  freeze
);

  localparam logic [3*CFG_W-1:0] TH_RESET = {TH2_RESET, TH1_RESET, TH0_RESET};
  localparam logic [4*CFG_W-1:0] LVL_RESET = {LVL3_RESET, LVL2_RESET, LVL1_RESET, LVL0_RESET};

  // thresholds
  for (genvar index = 0; index < 3; index++) begin : g_threshold
    logic write;
    logic gated_clk;
    logic [CFG_W-1:0] value;

    assign write = cfg_valid & (cfg_addr == CFG_TH0 + 4'(index));

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (~rst_n | write),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= TH_RESET[index*CFG_W +: CFG_W];
      end else begin
        value <= cfg_data;
      end
    end

    assign thresholds[index] = value;
  end

  // levels
  for (genvar index = 0; index < 4; index++) begin : g_level
    logic write;
    logic gated_clk;
    logic [CFG_W-1:0] value;

    assign write = cfg_valid & (cfg_addr == CFG_LVL0 + 4'(index));

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (~rst_n | write),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= LVL_RESET[index*CFG_W +: CFG_W];
      end else begin
        value <= cfg_data;
      end
    end

    assign levels[index] = value;
  end

  // tap enables
  logic enable_write;
  logic enable_clk;

  assign enable_write = cfg_valid & (cfg_addr == CFG_ENABLE);
  assign enable_written = cfg_data[TAPS-1:0] & {TAPS{enable_write}};

  ffe_clock_gate u_enable_gate (
    .clk        (clk),
    .enable     (~rst_n | enable_write),
    .test_enable(scan_en),
    .gated_clk  (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      tap_enable <= '1;
    end else begin
      tap_enable <= cfg_data[TAPS-1:0];
    end
  end

  // step
  logic step_write;
  logic step_clk;

  assign step_write = cfg_valid & (cfg_addr == CFG_STEP);

  ffe_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (~rst_n | step_write),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step <= STEP_RESET;
    end else begin
      step <= cfg_data[STEP_W-1:0];
    end
  end

  // readback select
  logic select_write;
  logic select_clk;

  assign select_write = cfg_valid & (cfg_addr == CFG_RBSEL);

  ffe_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (~rst_n | select_write),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      rb_select <= '0;
    end else begin
      rb_select <= cfg_data[5:0];
    end
  end

  // adaptation freeze
  logic freeze_write;
  logic freeze_clk;

  assign freeze_write = cfg_valid & (cfg_addr == CFG_FREEZE);

  ffe_clock_gate u_freeze_gate (
    .clk        (clk),
    .enable     (~rst_n | freeze_write),
    .test_enable(scan_en),
    .gated_clk  (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= cfg_data[0];
    end
  end

endmodule
