module ffe_config_crossing
  import ffe_pkg::*;
(
  input  logic                          clk,
  input  logic                          c_rst,
  input  logic                          c_rring,
  input  logic                          scan_en,
  input  logic                          req,
  input  logic [6:0][CFG_W-1:0]         held_setting,
  input  logic [TAPS-1:0]               held_enable,
  input  logic [STEP_W-1:0]             held_step,
  input  logic                          held_freeze,
  output logic                          ack,
  input  logic                          rreq,
  input  logic [15:0]                   readback_select,
  output logic                          rack,
  output logic [15:0]                   readback_result,
  output logic                          readback_refused,
  output logic                          readback_complete,
  output logic                          ready,
  output logic                          freeze,
  output logic                          cfg_valid,
  output logic [3:0]                    cfg_addr,
  output logic [CFG_W-1:0]              cfg_data,
  input  logic [TILES-1:0][INTEG_W-1:0] tile_rb_data,
  input  logic [15:0]                   round_count,
  input  logic                          capture_idle,
  output logic                          capture_read,
  output logic [1:0]                    capture_buffer,
  output logic [7:0]                    capture_row,
  output logic                          capture_half,
  input  logic [15:0]                   capture_word,
  input  logic                          capture_block
);

  localparam logic [3:0] LAST_ADDRESS = CFG_STEP;
  localparam logic [3:0] FREEZE_ADDRESS = 4'd7;
  localparam logic [1:0] SOURCE_INTEGRATOR = 2'd0;
  localparam logic [1:0] SOURCE_CAPTURE = 2'd1;
  localparam logic [1:0] SOURCE_ROUNDS = 2'd2;

  logic                       handshake_clear;
  logic                       req_seen;
  logic                       rreq_seen;
  logic                       transfer_active;
  logic [3:0]                 transfer_address;
  logic                       transfer_start;
  logic                       transfer_write;
  logic                       transfer_finish;
  logic                       freeze_load;
  logic [1:0]                 freeze_pending;
  logic                       shadow_clk;
  logic [6:1][CFG_W-1:0]      shadow_setting;
  logic [TAPS-1:0]            shadow_enable;
  logic [STEP_W-1:0]          shadow_step;
  logic [CFG_W-1:0]           shadow_word;
  logic                       integrator_fetch;
  logic                       cfg_load;
  logic                       cfg_clk;
  logic [1:0]                 readback_step;
  logic                       readback_start;
  logic                       readback_finish;
  logic [1:0]                 source;
  logic                       select_clk;
  logic [15:4]                selected;
  logic                       selected_half;
  logic                       result_clk;

  assign handshake_clear = c_rst || c_rring;

  // request toggles
  ffe_sync u_req_sync (
    .clk     (clk),
    .rst     (handshake_clear),
    .async_in(req),
    .sync_out(req_seen)
  );

  ffe_sync u_rreq_sync (
    .clk     (clk),
    .rst     (handshake_clear),
    .async_in(rreq),
    .sync_out(rreq_seen)
  );

  // configuration transfer, tile address a written at s + 1 + a
  assign transfer_start = !handshake_clear && !transfer_active && req_seen != ack;
  assign transfer_write = !handshake_clear && transfer_active && transfer_address <= LAST_ADDRESS;
  assign transfer_finish = !handshake_clear && transfer_active && transfer_address == LAST_ADDRESS + 4'd1;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      transfer_active <= 1'b0;
      transfer_address <= '0;
      ack <= 1'b0;
    end else if (transfer_start) begin
      transfer_active <= 1'b1;
      transfer_address <= 4'd1;
    end else if (transfer_finish) begin
      transfer_active <= 1'b0;
      transfer_address <= '0;
      ack <= !ack;
    end else if (transfer_active) begin
      transfer_address <= transfer_address + 4'd1;
    end
  end

  // freeze shadow
  // the shadow loads at s + 7 and the tiles take it at s + 10, three edges
  // later. A row written to buffer 0 at the shadow's edge has its error sign
  // registered three edges later, and the first row after an unfreeze five
  // edges later, so every written error sign is registered while the tiles'
  // freeze bit agrees with the engine.
  assign freeze_load = transfer_write && transfer_address == FREEZE_ADDRESS;

  always_ff @(posedge clk) begin
    if (c_rst) begin
      ready <= 1'b0;
      freeze <= 1'b0;
    end else begin
      if (transfer_finish) begin
        ready <= 1'b1;
      end
      if (freeze_load) begin
        freeze <= held_freeze;
      end
    end
  end

  // the tiles' freeze write follows every shadow load, also when the ring
  // reset abandons the transfer after it, so that the tiles are never left
  // frozen behind a running engine
  always_ff @(posedge clk) begin
    if (c_rst) begin
      freeze_pending <= '0;
    end else begin
      freeze_pending <= {freeze_pending[0], freeze_load};
    end
  end

  // address 0 goes to the tiles straight from the held copy, so it has no shadow
  ffe_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (transfer_start || c_rst),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (c_rst) begin
      shadow_setting <= {LVL3_RESET, LVL2_RESET, LVL1_RESET, LVL0_RESET, TH2_RESET, TH1_RESET};
      shadow_enable <= '1;
      shadow_step <= STEP_RESET;
    end else begin
      shadow_setting <= held_setting[6:1];
      shadow_enable <= held_enable;
      shadow_step <= held_step;
    end
  end

  always_comb begin
    shadow_word = '0;
    if (transfer_address == CFG_STEP) begin
      shadow_word = CFG_W'(shadow_step);
    end else if (transfer_address == CFG_ENABLE) begin
      shadow_word = CFG_W'(shadow_enable);
    end else begin
      for (int address = 1; address < 7; address++) begin
        if (transfer_address == 4'(address)) begin
          shadow_word = shadow_setting[address];
        end
      end
    end
  end

  // tile configuration bus
  assign integrator_fetch = readback_start && readback_select[15:14] == SOURCE_INTEGRATOR;
  assign cfg_load = transfer_start || transfer_write || integrator_fetch || freeze_pending[1];

  always_ff @(posedge clk) begin
    if (c_rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_load;
    end
  end

  ffe_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_load || c_rst),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (c_rst) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (freeze_pending[1]) begin
      cfg_addr <= CFG_FREEZE;
      cfg_data <= CFG_W'(freeze);
    end else if (transfer_start) begin
      cfg_addr <= CFG_TH0;
      cfg_data <= held_setting[0];
    end else if (integrator_fetch) begin
      cfg_addr <= CFG_RBSEL;
      cfg_data <= CFG_W'(readback_select[5:0]);
    end else begin
      cfg_addr <= transfer_address;
      cfg_data <= shadow_word;
    end
  end

  // readback from b to b + 3
  assign source = selected[15:14];
  assign readback_start = !handshake_clear && !transfer_active && req_seen == ack && readback_step == 2'd0 && rreq_seen != rack;
  assign readback_finish = !handshake_clear && readback_step == 2'd3;

  always_ff @(posedge clk) begin
    if (c_rst) begin
      readback_step <= '0;
      rack <= 1'b0;
      capture_read <= 1'b0;
      readback_refused <= 1'b0;
    end else if (c_rring) begin
      readback_step <= '0;
      rack <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      capture_read <= readback_start && readback_select[15:14] == SOURCE_CAPTURE && capture_idle;
      if (readback_start) begin
        readback_step <= 2'd1;
        readback_refused <= readback_select[15:14] == SOURCE_CAPTURE && !capture_idle;
      end else if (readback_step != 2'd0) begin
        readback_step <= readback_step + 2'd1;
      end
      if (readback_finish) begin
        rack <= !rack;
      end
    end
  end

  ffe_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (readback_start || c_rst),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (c_rst) begin
      selected <= '0;
      selected_half <= 1'b0;
    end else begin
      selected <= readback_select[15:4];
      selected_half <= readback_select[0];
    end
  end

  assign capture_buffer = selected[13:12];
  assign capture_row = selected[11:4];
  assign capture_half = selected_half;

  ffe_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (readback_finish || c_rst),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (c_rst) begin
      readback_result <= '0;
      readback_complete <= 1'b0;
    end else begin
      readback_complete <= source == SOURCE_CAPTURE && !readback_refused && capture_block;
      case (source)
        SOURCE_INTEGRATOR: readback_result <= 16'(tile_rb_data[selected[8:6]]);
        SOURCE_CAPTURE: readback_result <= readback_refused ? 16'd0 : capture_word;
        SOURCE_ROUNDS: readback_result <= round_count;
        default: readback_result <= '0;
      endcase
    end
  end

endmodule
