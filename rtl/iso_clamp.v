// Isolation clamps: one kit AND2 per bit, so a clamped signal reads 0 while the engine is isolated.
module iso_clamp #(
  parameter WIDTH = 1
) (
  input  wire [WIDTH-1:0] data_in,
  input  wire             open,
  output wire [WIDTH-1:0] data_out
);

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      AND2x2_ASAP7_75t_R u_and (
        .A (data_in[bit_index]),
        .B (open),
        .Y (data_out[bit_index])
      );
    end
  endgenerate

endmodule
