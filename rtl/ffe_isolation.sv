module ffe_isolation #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] isolated
);

  // kit cells, so that synthesis keeps the isolation ahead of the logic that
  // it feeds rather than merging it into that logic
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data[bit_index]),
      .B(enable),
      .Y(isolated[bit_index])
    );
  end

endmodule
