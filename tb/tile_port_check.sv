`timescale 1ns/1ps

// the tile state resets at an edge when the rst_n pin was low two edges before it
module tile_port_check (
  input logic clk,
  input logic rst_n,
  input logic cfg_valid,
  input logic upd_valid,
  input logic win_valid
);

  localparam int SETTLE_EDGES = 8;

  logic [1:0] pin_low = 2'b00;
  logic armed = 1'b0;
  int edges = 0;
  int faults = 0;

  // the top's valids hold power-up values until its own reset has acted
  always @(posedge clk) begin
    if (edges >= SETTLE_EDGES && pin_low[1] && (armed || pin_low[0]) && (cfg_valid || upd_valid || win_valid)) begin
      faults++;
      if (faults <= 4)
        $error("%m: transfer while the tile state is in reset: cfg_valid %b, upd_valid %b, win_valid %b", cfg_valid, upd_valid, win_valid);
    end
    armed <= armed || (pin_low[1] && pin_low[0]);
    pin_low <= {pin_low[0], !rst_n};
    edges <= edges + 1;
  end

endmodule

bind ffe_tile tile_port_check u_port_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .cfg_valid(cfg_valid),
  .upd_valid(upd_valid),
  .win_valid(win_valid)
);
