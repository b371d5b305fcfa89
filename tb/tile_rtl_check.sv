`timescale 1ns/1ps

// bound into the RTL only: the netlists have no ffe_tile_config, and the
// names of the tile's gated clocks are taken from its RTL
module tile_rtl_check
  import ffe_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  cfg_valid,
  input logic [3:0]            cfg_addr,
  input logic [CFG_W-1:0]      cfg_data,
  input logic [2:0][CFG_W-1:0] thresholds,
  input logic [3:0][CFG_W-1:0] levels,
  input logic [TAPS-1:0]       tap_enable,
  input logic [STEP_W-1:0]     step,
  input logic [5:0]            rb_select,
  input logic                  freeze
);

  localparam int SHOWN = 4;

  logic reset_seen = 1'b0;
  logic armed = 1'b0;
  int faults = 0;

  task automatic fault(string text);
    faults++;
    if (faults <= SHOWN)
      $error("%m: %s", text);
  endtask

  // reset values, one edge after the configuration's reset copy
  always @(posedge clk) begin
    if (reset_seen) begin
      if (thresholds !== {TH2_RESET, TH1_RESET, TH0_RESET})
        fault("thresholds not at their reset values");
      if (levels !== {LVL3_RESET, LVL2_RESET, LVL1_RESET, LVL0_RESET})
        fault("levels not at their reset values");
      if (tap_enable !== '1 || step !== STEP_RESET || rb_select !== '0 || freeze !== 1'b0)
        fault($sformatf("enables %h, step %0d, readback select %h, freeze %b after reset", tap_enable, step, rb_select, freeze));
    end
    reset_seen <= !rst_n;
    armed <= armed || reset_seen;
  end

  // enables that hold before this edge, and those that a write at this edge sets
  logic [TAPS-1:0] reading;

  assign reading = tap_enable | ((cfg_valid && cfg_addr == CFG_ENABLE) ? cfg_data[TAPS-1:0] : '0);

  // a window slot whose every reader tap is disabled takes no clock edge
  for (genvar slot = 0; slot < WIN; slot++) begin : g_slot
    logic [TAPS-1:0] readers;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign readers[tap] = (tap - (TAPS - 1 - slot)) inside {[0:3]};
    end

    always @(posedge ffe_tile.g_slot[slot].slot_clk) begin
      if (armed && ffe_tile.window_rst_n && !(|(readers & reading)))
        fault($sformatf("window slot %0d clocked while its reader taps are disabled", slot));
    end
  end

  // an inactive tap (disabled or zero) takes at most one product clock edge, which loads its zero
  for (genvar sub = 0; sub < 4; sub++) begin : g_sub
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic active;
      int inactive_edges = 0;

      assign active = tap_enable[tap] && ffe_tile.taps[sub][tap] != '0;

      always @(posedge clk) begin
        if (active || !ffe_tile.g_sub[sub].sub_rst_n)
          inactive_edges = 0;
      end

      always @(posedge ffe_tile.g_sub[sub].u_equalizer.g_tap[tap].u_product.gated_clk) begin
        if (armed && ffe_tile.g_sub[sub].sub_rst_n && !active) begin
          inactive_edges++;
          if (inactive_edges > 1)
            fault($sformatf("product register of sub-channel %0d tap %0d clocked again while the tap is inactive", sub, tap));
        end
      end
    end
  end

  // window slots at zero one edge after their reset copy
  logic window_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (window_reset_seen && ffe_tile.window !== '0)
      fault("window slots not cleared by their reset copy");
    window_reset_seen <= !ffe_tile.window_rst_n;
  end

endmodule

bind ffe_tile_config tile_rtl_check u_rtl_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .cfg_valid (cfg_valid),
  .cfg_addr  (cfg_addr),
  .cfg_data  (cfg_data),
  .thresholds(thresholds),
  .levels    (levels),
  .tap_enable(tap_enable),
  .step      (step),
  .rb_select (rb_select),
  .freeze    (freeze)
);
