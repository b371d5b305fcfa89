module ffe_ring_slice
  import ffe_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  r_rst,
  input  logic                  r_rclk,
  input  logic                  scan_en,
  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,
  output logic                  req,
  output logic [6:0][CFG_W-1:0] held_setting,
  output logic [TAPS-1:0]       held_enable,
  output logic [STEP_W-1:0]     held_step,
  output logic                  held_freeze,
  input  logic                  ack,
  output logic                  rreq,
  output logic [15:0]           readback_select,
  input  logic                  rack,
  input  logic [15:0]           readback_result,
  input  logic                  readback_refused,
  input  logic                  readback_complete
);

  localparam logic [5:0] ADDRESS_STEP = 6'd7;
  localparam logic [5:0] ADDRESS_ENABLE = 6'd8;
  localparam logic [5:0] ADDRESS_FREEZE = 6'd9;
  localparam logic [5:0] ADDRESS_SELECT = 6'd10;
  localparam logic [5:0] ADDRESS_DATA = 6'd11;
  localparam logic [5:0] ADDRESS_STATUS = 6'd12;
  localparam logic [7*CFG_W-1:0] SETTING_RESET = {LVL3_RESET, LVL2_RESET, LVL1_RESET, LVL0_RESET, TH2_RESET, TH1_RESET, TH0_RESET};

  logic [4:0]              hop;
  logic [5:0]              address;
  logic [19:0]             payload;
  logic                    consumed;
  logic                    write_strobe;
  logic                    wrote;
  logic [19:0]             read_value;
  logic [31:0]             forwarded;
  logic                    frame_clk;
  logic [6:0][CFG_W-1:0]   setting;
  logic [STEP_W-1:0]       step;
  logic [TAPS-1:0]         tap_enable;
  logic                    freeze;
  logic                    step_clk;
  logic                    enable_clk;
  logic                    ack_seen;
  logic                    rack_seen;
  logic                    busy;
  logic                    dirty;
  logic                    loaded;
  logic                    done;
  logic                    offer;
  logic                    held_clk;
  logic                    rbusy;
  logic                    readback_return;
  logic                    select_load;
  logic                    select_clk;
  logic                    return_clk;
  logic                    readback_arrive;
  logic [1:0]              settle;
  logic                    sample_clk;
  logic [15:0]             sample_data;
  logic                    sample_refused;
  logic                    sample_complete;
  logic [15:0]             readback_data;
  logic                    refused;
  logic                    complete;
  logic [5:0]              status;

  // frame fields
  assign hop = ring_in_data[31:27];
  assign address = ring_in_data[25:20];
  assign payload = ring_in_data[19:0];
  assign consumed = ring_in_valid && hop == 5'd0;
  assign write_strobe = consumed && ring_in_data[26];
  assign wrote = write_strobe && address <= ADDRESS_FREEZE;

  // register read
  assign status = {complete, r_rclk, loaded, refused, rbusy, busy || dirty};

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_STEP: read_value = 20'(step);
      ADDRESS_ENABLE: read_value = 20'(tap_enable);
      ADDRESS_FREEZE: read_value = 20'(freeze);
      ADDRESS_SELECT: read_value = 20'(readback_select);
      ADDRESS_DATA: read_value = 20'(readback_data);
      ADDRESS_STATUS: read_value = 20'(status);
      default: begin
        for (int index = 0; index < 7; index++) begin
          if (address == 6'(index)) begin
            read_value = 20'(setting[index]);
          end
        end
      end
    endcase
  end

  assign forwarded = {hop - 5'd1, ring_in_data[26:20], (consumed && !ring_in_data[26]) ? read_value : payload};

  // forwarding
  always_ff @(posedge ring_clk) begin
    if (r_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  ffe_clock_gate u_frame_gate (
    .clk        (ring_clk),
    .enable     (ring_in_valid || r_rst),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (r_rst) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= forwarded;
    end
  end

  // thresholds and levels
  for (genvar index = 0; index < 7; index++) begin : g_setting
    logic             setting_clk;
    logic [CFG_W-1:0] value;

    ffe_clock_gate u_gate (
      .clk        (ring_clk),
      .enable     ((write_strobe && address == 6'(index)) || r_rst),
      .test_enable(scan_en),
      .gated_clk  (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (r_rst) begin
        value <= SETTING_RESET[index*CFG_W +: CFG_W];
      end else begin
        value <= payload[CFG_W-1:0];
      end
    end

    assign setting[index] = value;
  end

  // step, tap enables and freeze
  ffe_clock_gate u_step_gate (
    .clk        (ring_clk),
    .enable     ((write_strobe && address == ADDRESS_STEP) || r_rst),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (r_rst) begin
      step <= STEP_RESET;
    end else begin
      step <= payload[STEP_W-1:0];
    end
  end

  ffe_clock_gate u_enable_gate (
    .clk        (ring_clk),
    .enable     ((write_strobe && address == ADDRESS_ENABLE) || r_rst),
    .test_enable(scan_en),
    .gated_clk  (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (r_rst) begin
      tap_enable <= '1;
    end else begin
      tap_enable <= payload[TAPS-1:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (r_rst) begin
      freeze <= 1'b0;
    end else if (write_strobe && address == ADDRESS_FREEZE) begin
      freeze <= payload[0];
    end
  end

  // acknowledge toggles
  ffe_sync u_ack_sync (
    .clk     (ring_clk),
    .rst     (r_rst || r_rclk),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  ffe_sync u_rack_sync (
    .clk     (ring_clk),
    .rst     (r_rst || r_rclk),
    .async_in(rack),
    .sync_out(rack_seen)
  );

  // configuration offer
  assign done = busy && ack_seen == req;
  assign offer = !r_rclk && (!busy || done) && dirty;
  assign readback_arrive = !r_rclk && rbusy && settle == 2'd0 && rack_seen == rreq;
  assign readback_return = !r_rclk && settle == 2'd1;
  assign select_load = !r_rclk && write_strobe && address == ADDRESS_SELECT && !rbusy;

  always_ff @(posedge ring_clk) begin
    if (r_rst || r_rclk) begin
      req <= 1'b0;
      busy <= 1'b0;
      loaded <= 1'b0;
      dirty <= 1'b1;
      rreq <= 1'b0;
      rbusy <= 1'b0;
      settle <= '0;
    end else begin
      if (done) begin
        loaded <= 1'b1;
      end
      if (offer) begin
        req <= !req;
        busy <= 1'b1;
        dirty <= wrote;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (wrote) begin
          dirty <= 1'b1;
        end
      end
      if (readback_arrive) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (readback_return) begin
        rbusy <= 1'b0;
      end
      if (select_load) begin
        rreq <= !rreq;
        rbusy <= 1'b1;
      end
    end
  end

  ffe_clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (offer || r_rst),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (r_rst) begin
      held_setting <= SETTING_RESET;
      held_enable <= '1;
      held_step <= STEP_RESET;
      held_freeze <= 1'b0;
    end else begin
      held_setting <= setting;
      held_enable <= tap_enable;
      held_step <= step;
      held_freeze <= freeze;
    end
  end

  // readback
  ffe_clock_gate u_select_gate (
    .clk        (ring_clk),
    .enable     (select_load || r_rst),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (r_rst) begin
      readback_select <= '0;
    end else begin
      readback_select <= payload[15:0];
    end
  end

  // the held result is sampled when the acknowledge arrives and passed on
  // three ring edges later, because a compute reset can clear it while it
  // is sampled and the ring sees that reset up to three edges later
  ffe_clock_gate u_sample_gate (
    .clk        (ring_clk),
    .enable     (readback_arrive || r_rst),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (r_rst) begin
      sample_data <= '0;
      sample_refused <= 1'b0;
      sample_complete <= 1'b0;
    end else begin
      sample_data <= readback_result;
      sample_refused <= readback_refused;
      sample_complete <= readback_complete;
    end
  end

  // an abandoned readback, and a select write dropped while the ring sees
  // the compute reset, leave 0 with the refused bit
  ffe_clock_gate u_return_gate (
    .clk        (ring_clk),
    .enable     (readback_return || (r_rclk && (rbusy || (write_strobe && address == ADDRESS_SELECT))) || r_rst),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (r_rst) begin
      readback_data <= '0;
      refused <= 1'b0;
      complete <= 1'b0;
    end else if (r_rclk) begin
      readback_data <= '0;
      refused <= 1'b1;
      complete <= 1'b0;
    end else begin
      readback_data <= sample_data;
      refused <= sample_refused;
      complete <= sample_complete;
    end
  end

endmodule
