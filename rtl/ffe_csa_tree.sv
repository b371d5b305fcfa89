module ffe_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // one level of 3:2 counters per instance, then recurse on the rest.
  // carries out of the top bit are dropped, so the caller must size WIDTH
  // for the exact total.
  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : g_done

    assign sum = rows[0];
    assign carry = rows[1];

  end else begin : g_level

    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = rows[3*group];
      assign second = rows[3*group+1];
      assign third = rows[3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = majority << 1;
    end

    // rows left over join the next level unchanged
    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign reduced[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    ffe_csa_tree #(
      .ROWS (NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows (reduced),
      .sum  (sum),
      .carry(carry)
    );

  end

endmodule
