module ffe_capture_buffers
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  c_rst,
  input  logic                  scan_en,
  input  logic                  sample_valid,
  input  logic [LANES-1:0]      sample_sign,
  input  logic [TILES-1:0][3:0] tile_err_sign,
  input  logic [TILES-1:0][7:0] tile_dec_data,
  output logic                  capture_valid,
  input  logic                  capture_write,
  input  logic                  capture_next,
  input  logic                  sample_read,
  input  logic [7:0]            sample_row,
  input  logic                  error_read,
  input  logic [7:0]            error_row,
  output logic [LANES-1:0]      sample_data,
  output logic [LANES-1:0]      error_data,
  input  logic                  readback_read,
  input  logic [1:0]            readback_buffer,
  input  logic [7:0]            readback_row,
  input  logic                  readback_half,
  output logic [15:0]           readback_word,
  output logic                  readback_block
);

  localparam int BUFFERS = 4;
  localparam int LC = 5;

  logic                           sign_clk;
  logic                           result_clk;
  logic                           readback_clk;
  logic                           block_clk;
  logic [LANES-1:0]               sign_capture;
  logic [TILES-1:0][3:0]          error_capture;
  logic [TILES-1:0][7:0]          decision_capture;
  logic [LC-1:0]                  late_write;
  logic [7:0]                     late_row;
  logic                           readback_pending;
  logic                           block_complete;
  logic [BUFFERS-1:0]             ram_ce;
  logic [BUFFERS-1:0]             ram_we;
  logic [BUFFERS-1:0][7:0]        ram_addr;
  logic [BUFFERS-1:0][31:0]       ram_wd;
  logic [BUFFERS-1:0][31:0]       ram_rd;
  logic [BUFFERS-1:0]             readback_hit;
  logic [31:0]                    readback_row_data;

  // sample signs, one cycle after A2, only for a row that the engine writes next
  ffe_clock_gate u_sign_gate (
    .clk        (clk),
    .enable     ((sample_valid && capture_next) || c_rst),
    .test_enable(scan_en),
    .gated_clk  (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    if (c_rst) begin
      sign_capture <= '0;
    end else begin
      sign_capture <= sample_sign;
    end
  end

  // error signs and decisions, one cycle after D1, only for a row written next
  // the tiles hold both outputs while their valid is low, so a load without
  // that valid takes the same value that the last valid load took
  ffe_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (late_write[LC-2] || c_rst),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (c_rst) begin
      error_capture <= '0;
      decision_capture <= '0;
    end else begin
      error_capture <= tile_err_sign;
      decision_capture <= tile_dec_data;
    end
  end

  // buffers 1 to 3 repeat the row sequence of buffer 0, LC edges later
  always_ff @(posedge clk) begin
    if (c_rst) begin
      capture_valid <= 1'b0;
      late_write <= '0;
      late_row <= '0;
      readback_pending <= 1'b0;
    end else begin
      capture_valid <= sample_valid;
      late_write <= {late_write[LC-2:0], capture_write};
      readback_pending <= readback_read;
      if (late_write[LC-1]) begin
        late_row <= late_row + 8'd1;
      end else begin
        late_row <= '0;
      end
    end
  end

  // complete-block flag
  // a freeze in mid-capture leaves rows of two blocks in the buffers, and
  // this flag is the only record of it
  always_ff @(posedge clk) begin
    if (c_rst) begin
      block_complete <= 1'b0;
    end else if (capture_write && sample_row == 8'd0) begin
      block_complete <= 1'b0;
    end else if (late_write[LC-1] && late_row == 8'd255) begin
      block_complete <= 1'b1;
    end
  end

  // memory ports
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_hit
    assign readback_hit[buffer] = readback_read && readback_buffer == 2'(buffer);
  end

  assign ram_ce[0] = capture_write || sample_read || readback_hit[0];
  assign ram_we[0] = capture_write;
  assign ram_addr[0] = (capture_write || sample_read) ? sample_row : readback_row;
  assign ram_wd[0] = sign_capture;

  assign ram_ce[1] = late_write[LC-1] || error_read || readback_hit[1];
  assign ram_we[1] = late_write[LC-1];
  assign ram_addr[1] = late_write[LC-1] ? late_row : (error_read ? error_row : readback_row);
  assign ram_wd[1] = error_capture;

  for (genvar buffer = 2; buffer < BUFFERS; buffer++) begin : g_decision_port
    assign ram_ce[buffer] = late_write[LC-1] || readback_hit[buffer];
    assign ram_we[buffer] = late_write[LC-1];
    assign ram_addr[buffer] = late_write[LC-1] ? late_row : readback_row;
    assign ram_wd[buffer] = decision_capture[4*(buffer-2) +: 4];
  end

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_ram
    ffe_sram_256x32 u_sram (
      .clk    (clk),
      .ce_in  (ram_ce[buffer]),
      .we_in  (ram_we[buffer]),
      .addr_in(ram_addr[buffer]),
      .wd_in  (ram_wd[buffer]),
      .rd_out (ram_rd[buffer])
    );
  end

  assign sample_data = ram_rd[0];
  assign error_data = ram_rd[1];

  // readback word, one edge after the read
  assign readback_row_data = ram_rd[readback_buffer];

  ffe_clock_gate u_readback_gate (
    .clk        (clk),
    .enable     (readback_pending || c_rst),
    .test_enable(scan_en),
    .gated_clk  (readback_clk)
  );

  ffe_clock_gate u_block_gate (
    .clk        (clk),
    .enable     (readback_read || c_rst),
    .test_enable(scan_en),
    .gated_clk  (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (c_rst) begin
      readback_block <= 1'b0;
    end else begin
      readback_block <= block_complete;
    end
  end

  always_ff @(posedge readback_clk) begin
    if (c_rst) begin
      readback_word <= '0;
    end else if (readback_half) begin
      readback_word <= readback_row_data[31:16];
    end else begin
      readback_word <= readback_row_data[15:0];
    end
  end

endmodule
