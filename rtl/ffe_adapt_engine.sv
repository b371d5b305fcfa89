module ffe_adapt_engine
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  c_rst,
  input  logic                  scan_en,
  input  logic                  ready,
  input  logic                  freeze,
  input  logic                  capture_valid,
  input  logic [LANES-1:0]      sample_data,
  input  logic [LANES-1:0]      error_data,
  output logic                  capture_write,
  output logic                  capture_next,
  output logic                  sample_read,
  output logic [7:0]            sample_row,
  output logic                  error_read,
  output logic [7:0]            error_row,
  output logic                  upd_valid,
  output logic [3:0]            upd_tap,
  output logic [TILES-1:0][7:0] upd_dir,
  output logic [15:0]           round_count,
  output logic                  capture_idle
);

  localparam int PASSES = 5;
  localparam int ROWS = 256;
  localparam int LAST_READ = PASSES * ROWS - 1;
  // error rows trail their sample rows by six edges, the only lag that fits:
  // five keep pass 0 off the late writes of buffer 1, six keep the next pass
  // off the correlators until this pass's beats have read them, and more would
  // run pass 4 into the next block's first write to buffer 1
  localparam int ERROR_LAG = 6;
  localparam int LAG_END = PASSES * ROWS + GROUP + 1;
  localparam int DEPTH = GROUP + ERROR_LAG;
  localparam int WINDOW = LANES + GROUP - 1;
  localparam int STREAM_LOW = LANES + PRE + 1 - PASSES * GROUP;
  localparam int STREAM_HIGH = 2 * LANES + PRE - 1;
  localparam int IDLE_CYCLES = 8;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] PASS = 2'd2;

  // equal registers, which the flow keeps from merging
  (* keep *) logic                    control_reset;
  (* keep *) logic                    chain_reset;
  (* keep *) logic [1:0]              correlate_reset;
  logic                               stop;
  logic [1:0]                         state;
  logic [10:0]                        position;
  logic                               round_done;
  logic                               round_clk;
  logic                               lag_active;
  logic [10:0]                        lag;
  logic [GROUP-1:0]                   token_valid;
  logic [GROUP-1:0]                   token_first;
  logic [GROUP-2:0][2:0]              token_pass;
  logic [GROUP-2:0][LANES-1:0]        error_rows;
  logic                               chain_run;
  logic                               chain_clk;
  logic [DEPTH-3:0][LANES-1:0]        sample_rows;
  logic [POST-1:0]                    sample_tail;
  logic [STREAM_HIGH:STREAM_LOW]      stream;
  logic [PASSES-1:0][WINDOW-1:0]      pass_window;
  logic [2:0]                         window_pass;
  logic [WINDOW-1:0]                  window_next;
  logic [WINDOW-1:0]                  window;
  logic                               accumulate_valid;
  logic                               accumulate_first;
  logic [LANES-1:0]                   accumulate_error;
  logic                               mismatch [LANES][GROUP];
  logic [7:0]                         disagreement [LANES][GROUP];
  logic                               decrease [LANES][GROUP];
  logic                               increase [LANES][GROUP];
  logic                               beat_slot;
  logic [1:0]                         beat_group;
  logic [3:0]                         beat_tap;
  logic                               beat_send;
  logic                               beat_clk;
  logic [LANES-1:0][1:0]              beat_dir;
  logic [2*LANES-1:0]                 beat_bits;
  logic [3:0]                         idle_count;

  // reset copies, one per gate group, each placed at its gates
  always_ff @(posedge clk) begin
    control_reset <= c_rst;
  end

  always_ff @(posedge clk) begin
    chain_reset <= c_rst;
  end

  for (genvar half = 0; half < 2; half++) begin : g_correlate_reset
    always_ff @(posedge clk) begin
      correlate_reset[half] <= c_rst;
    end
  end

  assign stop = control_reset || !ready || freeze;

  // round state
  always_ff @(posedge clk) begin
    if (stop) begin
      state <= IDLE;
      position <= '0;
    end else begin
      case (state)
        IDLE: begin
          state <= CAPTURE;
          position <= '0;
        end
        CAPTURE: begin
          if (!capture_valid) begin
            position <= '0;
          end else if (position[7:0] == 8'd255) begin
            state <= PASS;
            position <= '0;
          end else begin
            position <= position + 11'd1;
          end
        end
        default: begin
          if (position == 11'(LAST_READ)) begin
            state <= CAPTURE;
            position <= '0;
          end else begin
            position <= position + 11'd1;
          end
        end
      endcase
    end
  end

  assign capture_write = !stop && state == CAPTURE && capture_valid;

  // capture after this edge, so the next edge can write buffer 0
  assign capture_next = !stop && (state == IDLE || (state == CAPTURE && !(capture_valid && position[7:0] == 8'd255)) || (state == PASS && position == 11'(LAST_READ)));
  assign sample_read = !stop && state == PASS;
  assign sample_row = position[7:0];

  // round count
  assign round_done = !stop && state == PASS && position == 11'(LAST_READ);

  ffe_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (round_done || control_reset),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (control_reset) begin
      round_count <= '0;
    end else begin
      round_count <= round_count + 16'd1;
    end
  end

  // error reads and beats run on a second counter that trails the reads and
  // outlives the pass state by the last pass's drain
  always_ff @(posedge clk) begin
    if (stop) begin
      lag_active <= 1'b0;
      lag <= '0;
    end else if (state == PASS && position == 11'(ERROR_LAG - 1)) begin
      lag_active <= 1'b1;
      lag <= '0;
    end else if (lag_active) begin
      if (lag == 11'(LAG_END)) begin
        lag_active <= 1'b0;
        lag <= '0;
      end else begin
        lag <= lag + 11'd1;
      end
    end
  end

  // rows 0 and 255 only supply neighbours, and row 255 of pass 4 would meet
  // the next block's first write to buffer 1
  assign error_read = lag_active && lag < 11'(PASSES * ROWS) && lag[7:0] != 8'd0 && lag[7:0] != 8'd255;
  assign error_row = lag[7:0];

  // accumulation tokens
  always_ff @(posedge clk) begin
    if (stop) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[GROUP-2:0], error_read};
    end
  end

  always_ff @(posedge clk) begin
    if (control_reset) begin
      token_first <= '0;
      token_pass <= '0;
    end else begin
      token_first <= {token_first[GROUP-2:0], lag[7:0] == 8'd1};
      token_pass[0] <= lag[10:8];
      for (int stage = 1; stage < GROUP - 1; stage++) begin
        token_pass[stage] <= token_pass[stage-1];
      end
    end
  end

  assign accumulate_valid = token_valid[GROUP-1];
  assign accumulate_first = token_first[GROUP-1];
  assign window_pass = token_pass[GROUP-2];

  // error rows
  for (genvar stage = 0; stage < GROUP - 1; stage++) begin : g_error
    logic             error_clk;
    logic [LANES-1:0] error_in;
    logic [LANES-1:0] error_row_held;

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (token_valid[stage] || control_reset),
      .test_enable(scan_en),
      .gated_clk  (error_clk)
    );

    if (stage == 0) begin : g_first
      assign error_in = error_data;
    end else begin : g_later
      assign error_in = error_rows[stage-1];
    end

    always_ff @(posedge error_clk) begin
      if (control_reset) begin
        error_row_held <= '0;
      end else begin
        error_row_held <= error_in;
      end
    end

    assign error_rows[stage] = error_row_held;
  end

  assign accumulate_error = error_rows[GROUP-2];

  // sample rows shift at every edge of the passes and the drain, so a row's
  // neighbours are still held when its error row arrives
  assign chain_run = state == PASS || lag_active;

  ffe_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (chain_run || chain_reset),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (chain_reset) begin
      sample_rows <= '0;
      sample_tail <= '0;
      window <= '0;
    end else begin
      sample_rows <= {sample_rows[DEPTH-4:0], sample_data};
      sample_tail <= sample_rows[DEPTH-3][LANES-1 -: POST];
      window <= window_next;
    end
  end

  // sample stream around the next accumulated row, row r at LANES to 2*LANES-1
  for (genvar index = STREAM_LOW; index <= STREAM_HIGH; index++) begin : g_stream
    if (index >= 2 * LANES) begin : g_next
      assign stream[index] = sample_rows[DEPTH-4][index - 2*LANES];
    end else if (index >= LANES) begin : g_current
      assign stream[index] = sample_rows[DEPTH-3][index - LANES];
    end else if (index >= LANES - POST) begin : g_previous
      assign stream[index] = sample_tail[index - LANES + POST];
    end else begin : g_none
      assign stream[index] = 1'b0;
    end
  end

  // correlator (k, g) takes window bit k + GROUP - 1 - g
  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    for (genvar bit_index = 0; bit_index < WINDOW; bit_index++) begin : g_bit
      assign pass_window[pass][bit_index] = stream[LANES + bit_index + PRE - GROUP*pass - GROUP + 1];
    end
  end

  // the window is registered one edge ahead of the accumulation, from one row further back
  always_comb begin
    window_next = pass_window[0];
    for (int pass = 1; pass < PASSES; pass++) begin
      if (window_pass == 3'(pass)) begin
        window_next = pass_window[pass];
      end
    end
  end

  // correlators count disagreements, so C = 254 - 2 * count
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar group = 0; group < GROUP; group++) begin : g_tap
      assign mismatch[lane][group] = accumulate_error[lane] ^ window[lane + GROUP - 1 - group];
      assign decrease[lane][group] = !disagreement[lane][group][7] && disagreement[lane][group][6:0] != 7'h7f;
      assign increase[lane][group] = disagreement[lane][group][7];
    end
  end

  // one gate per half of the lanes, so that each reset copy loads a bounded group
  for (genvar half = 0; half < 2; half++) begin : g_correlate
    localparam int FIRST = half * LANES / 2;
    logic       correlate_clk;
    logic [7:0] count [LANES/2][GROUP];

    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (accumulate_valid || correlate_reset[half]),
      .test_enable(scan_en),
      .gated_clk  (correlate_clk)
    );

    always_ff @(posedge correlate_clk) begin
      if (correlate_reset[half]) begin
        for (int lane = 0; lane < LANES / 2; lane++) begin
          for (int group = 0; group < GROUP; group++) begin
            count[lane][group] <= '0;
          end
        end
      end else begin
        for (int lane = 0; lane < LANES / 2; lane++) begin
          for (int group = 0; group < GROUP; group++) begin
            if (accumulate_first) begin
              count[lane][group] <= 8'(mismatch[FIRST + lane][group]);
            end else begin
              count[lane][group] <= count[lane][group] + 8'(mismatch[FIRST + lane][group]);
            end
          end
        end
      end
    end

    for (genvar lane = 0; lane < LANES / 2; lane++) begin : g_lane
      for (genvar group = 0; group < GROUP; group++) begin : g_tap
        assign disagreement[FIRST + lane][group] = count[lane][group];
      end
    end
  end

  // beat for tap GROUP*p + g of pass p at lag 256*(p+1) + g + 2
  assign beat_slot = lag_active && lag[10:8] != 3'd0 && lag[7:0] >= 8'd2 && lag[7:0] < 8'(GROUP + 2);
  assign beat_group = lag[1:0] - 2'd2;
  assign beat_tap = 4'(GROUP * (int'(lag[10:8]) - 1) + int'(beat_group));
  assign beat_send = !stop && beat_slot && beat_tap < 4'(TAPS);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_dir[lane] = '0;
      for (int group = 0; group < GROUP; group++) begin
        if (beat_group == 2'(group)) begin
          beat_dir[lane] = {decrease[lane][group], increase[lane][group]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_reset) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= beat_send;
    end
  end

  // beat registers, one clock gate per tile
  // the registers sit at their tiles along the whole row, and a single gate
  // for all of them left them about 300 ps behind the rest of the tree
  ffe_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_send || control_reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (control_reset) begin
      upd_tap <= '0;
    end else begin
      upd_tap <= beat_tap;
    end
  end

  assign beat_bits = beat_dir;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_beat
    logic tile_clk;

    (* keep *)
    ffe_clock_gate u_gate (
      .clk        (clk),
      .enable     (beat_send || control_reset),
      .test_enable(scan_en),
      .gated_clk  (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      if (control_reset) begin
        upd_dir[tile] <= '0;
      end else begin
        upd_dir[tile] <= beat_bits[8*tile +: 8];
      end
    end
  end

  // cycles in IDLE, saturating, for capture readback
  always_ff @(posedge clk) begin
    if (control_reset || !stop) begin
      idle_count <= '0;
    end else if (idle_count != 4'(IDLE_CYCLES)) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  assign capture_idle = idle_count == 4'(IDLE_CYCLES);

endmodule
