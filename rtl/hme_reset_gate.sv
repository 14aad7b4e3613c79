// Synchronous reset gate built of kit cells, so that the reset is the last gate after mapping.
module hme_reset_gate #(
  parameter int WIDTH = 1
) (
  input  logic rst,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] gated
);

  logic run;

  assign run = ~rst;

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_gate (
      .A (next[index]),
      .B (run),
      .Y (gated[index])
    );
  end

endmodule
