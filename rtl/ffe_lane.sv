module ffe_lane
  import ffe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      adc_valid,
  input  logic [LANES*SAMPLE_W-1:0] adc_data,
  output logic                      dec_valid,
  output logic [2*LANES-1:0]        dec_data,
  input  logic                      ring_clk,
  input  logic                      rst_ring_n,
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,
  input  logic                      scan_en,
  input  logic [18:0]               scan_in,
  output logic [18:0]               scan_out
);

  logic                                c_rst;
  logic                                c_rring;
  logic                                r_rst;
  logic                                r_rclk;
  logic [TILES-1:0]                    tile_rst_n;
  logic                                req;
  logic [6:0][CFG_W-1:0]               held_setting;
  logic [TAPS-1:0]                     held_enable;
  logic [STEP_W-1:0]                   held_step;
  logic                                held_freeze;
  logic                                ack;
  logic                                rreq;
  logic [15:0]                         readback_select;
  logic                                rack;
  logic [15:0]                         readback_result;
  logic                                readback_refused;
  logic                                readback_complete;
  logic                                ready;
  logic                                freeze;
  logic                                cfg_valid;
  logic [3:0]                          cfg_addr;
  logic [CFG_W-1:0]                    cfg_data;
  logic                                win_valid;
  logic [TILES-1:0][WIN*SAMPLE_W-1:0]  win_data;
  logic                                sample_valid;
  logic [LANES-1:0]                    sample_sign;
  logic [TILES-1:0]                    tile_dec_valid;
  logic [TILES-1:0][7:0]               tile_dec_data;
  logic [TILES-1:0][3:0]               tile_err_sign;
  logic [TILES-1:0][INTEG_W-1:0]       tile_rb_data;
  logic                                upd_valid;
  logic [3:0]                          upd_tap;
  logic [TILES-1:0][7:0]               upd_dir;
  logic                                capture_valid;
  logic                                capture_write;
  logic                                capture_next;
  logic                                sample_read;
  logic [7:0]                          sample_row;
  logic                                error_read;
  logic [7:0]                          error_row;
  logic [LANES-1:0]                    sample_data;
  logic [LANES-1:0]                    error_data;
  logic [15:0]                         round_count;
  logic                                capture_idle;
  logic                                capture_read;
  logic [1:0]                          capture_buffer;
  logic [7:0]                          capture_row;
  logic                                capture_half;
  logic [15:0]                         capture_word;
  logic                                capture_block;

  ffe_reset_ctrl u_reset (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .rst_ring_n(rst_ring_n),
    .c_rst     (c_rst),
    .c_rring   (c_rring),
    .r_rst     (r_rst),
    .r_rclk    (r_rclk),
    .tile_rst_n(tile_rst_n)
  );

  ffe_ring_slice u_ring (
    .ring_clk        (ring_clk),
    .r_rst           (r_rst),
    .r_rclk          (r_rclk),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .req             (req),
    .held_setting    (held_setting),
    .held_enable     (held_enable),
    .held_step       (held_step),
    .held_freeze     (held_freeze),
    .ack             (ack),
    .rreq            (rreq),
    .readback_select (readback_select),
    .rack            (rack),
    .readback_result (readback_result),
    .readback_refused (readback_refused),
    .readback_complete(readback_complete)
  );

  ffe_config_crossing u_crossing (
    .clk             (clk),
    .c_rst           (c_rst),
    .c_rring         (c_rring),
    .scan_en         (scan_en),
    .req             (req),
    .held_setting    (held_setting),
    .held_enable     (held_enable),
    .held_step       (held_step),
    .held_freeze     (held_freeze),
    .ack             (ack),
    .rreq            (rreq),
    .readback_select (readback_select),
    .rack            (rack),
    .readback_result (readback_result),
    .readback_refused(readback_refused),
    .readback_complete(readback_complete),
    .ready           (ready),
    .freeze          (freeze),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .tile_rb_data    (tile_rb_data),
    .round_count     (round_count),
    .capture_idle    (capture_idle),
    .capture_read    (capture_read),
    .capture_buffer  (capture_buffer),
    .capture_row     (capture_row),
    .capture_half    (capture_half),
    .capture_word    (capture_word),
    .capture_block   (capture_block)
  );

  ffe_sample_feeder u_feeder (
    .clk         (clk),
    .c_rst       (c_rst),
    .scan_en     (scan_en),
    .ready       (ready),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .sample_valid(sample_valid),
    .sample_sign (sample_sign)
  );

  ffe_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .win_valid(win_valid),
    .win_data (win_data[0]),
    .dec_valid(tile_dec_valid[0]),
    .dec_data (tile_dec_data[0]),
    .err_sign (tile_err_sign[0]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[0]),
    .rb_data  (tile_rb_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1:0]),
    .scan_out (scan_out[1:0])
  );

  ffe_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .win_valid(win_valid),
    .win_data (win_data[1]),
    .dec_valid(tile_dec_valid[1]),
    .dec_data (tile_dec_data[1]),
    .err_sign (tile_err_sign[1]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[1]),
    .rb_data  (tile_rb_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:2]),
    .scan_out (scan_out[3:2])
  );

  ffe_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[2]),
    .win_valid(win_valid),
    .win_data (win_data[2]),
    .dec_valid(tile_dec_valid[2]),
    .dec_data (tile_dec_data[2]),
    .err_sign (tile_err_sign[2]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[2]),
    .rb_data  (tile_rb_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5:4]),
    .scan_out (scan_out[5:4])
  );

  ffe_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[3]),
    .win_valid(win_valid),
    .win_data (win_data[3]),
    .dec_valid(tile_dec_valid[3]),
    .dec_data (tile_dec_data[3]),
    .err_sign (tile_err_sign[3]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[3]),
    .rb_data  (tile_rb_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:6]),
    .scan_out (scan_out[7:6])
  );

  ffe_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n[4]),
    .win_valid(win_valid),
    .win_data (win_data[4]),
    .dec_valid(tile_dec_valid[4]),
    .dec_data (tile_dec_data[4]),
    .err_sign (tile_err_sign[4]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[4]),
    .rb_data  (tile_rb_data[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[9:8]),
    .scan_out (scan_out[9:8])
  );

  ffe_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n[5]),
    .win_valid(win_valid),
    .win_data (win_data[5]),
    .dec_valid(tile_dec_valid[5]),
    .dec_data (tile_dec_data[5]),
    .err_sign (tile_err_sign[5]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[5]),
    .rb_data  (tile_rb_data[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:10]),
    .scan_out (scan_out[11:10])
  );

  ffe_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n[6]),
    .win_valid(win_valid),
    .win_data (win_data[6]),
    .dec_valid(tile_dec_valid[6]),
    .dec_data (tile_dec_data[6]),
    .err_sign (tile_err_sign[6]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[6]),
    .rb_data  (tile_rb_data[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[13:12]),
    .scan_out (scan_out[13:12])
  );

  ffe_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n[7]),
    .win_valid(win_valid),
    .win_data (win_data[7]),
    .dec_valid(tile_dec_valid[7]),
    .dec_data (tile_dec_data[7]),
    .err_sign (tile_err_sign[7]),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .upd_valid(upd_valid),
    .upd_tap  (upd_tap),
    .upd_dir  (upd_dir[7]),
    .rb_data  (tile_rb_data[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:14]),
    .scan_out (scan_out[15:14])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[18:16] = '0;

  ffe_decision_gather u_gather (
    .clk           (clk),
    .c_rst         (c_rst),
    .scan_en       (scan_en),
    .tile_dec_valid(tile_dec_valid),
    .tile_dec_data (tile_dec_data),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data)
  );

  ffe_capture_buffers u_capture (
    .clk            (clk),
    .c_rst          (c_rst),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_sign    (sample_sign),
    .tile_err_sign  (tile_err_sign),
    .tile_dec_data  (tile_dec_data),
    .capture_valid  (capture_valid),
    .capture_write  (capture_write),
    .capture_next   (capture_next),
    .sample_read    (sample_read),
    .sample_row     (sample_row),
    .error_read     (error_read),
    .error_row      (error_row),
    .sample_data    (sample_data),
    .error_data     (error_data),
    .readback_read  (capture_read),
    .readback_buffer(capture_buffer),
    .readback_row   (capture_row),
    .readback_half  (capture_half),
    .readback_word  (capture_word),
    .readback_block (capture_block)
  );

  ffe_adapt_engine u_engine (
    .clk          (clk),
    .c_rst        (c_rst),
    .scan_en      (scan_en),
    .ready        (ready),
    .freeze       (freeze),
    .capture_valid(capture_valid),
    .sample_data  (sample_data),
    .error_data   (error_data),
    .capture_write(capture_write),
    .capture_next (capture_next),
    .sample_read  (sample_read),
    .sample_row   (sample_row),
    .error_read   (error_read),
    .error_row    (error_row),
    .upd_valid    (upd_valid),
    .upd_tap      (upd_tap),
    .upd_dir      (upd_dir),
    .round_count  (round_count),
    .capture_idle (capture_idle)
  );

endmodule
