// Kogge-Stone adder, written out so that mapping keeps its log depth instead of a ripple chain.
module prefix_adder #(
  parameter WIDTH = 24
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  localparam LEVELS = $clog2(WIDTH);

  wire [WIDTH-1:0] propagate;
  wire [WIDTH-1:0] carry;
  wire [WIDTH-1:0] unused_propagate;

  assign propagate = a ^ b;

  genvar level;
  genvar position;

  // Level l holds the generate and propagate terms of the 2**l bits ending at each position. The level nets are
  // kept, because ABC otherwise folds the tree back into a ripple chain (180 ps over budget after placement).
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
      (* keep *) wire [WIDTH-1:0] group_generate;
      (* keep *) wire [WIDTH-1:0] group_propagate;

      if (level == 0) begin : g_bits
        assign group_generate = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
        assign group_propagate = propagate;
      end else begin : g_span
        for (position = 0; position < WIDTH; position = position + 1) begin : g_position
          if (position >= (1 << (level - 1))) begin : g_combine
            assign group_generate[position] = g_level[level-1].group_generate[position]
                                            | (g_level[level-1].group_propagate[position]
                                               & g_level[level-1].group_generate[position-(1<<(level-1))]);
            assign group_propagate[position] = g_level[level-1].group_propagate[position]
                                             & g_level[level-1].group_propagate[position-(1<<(level-1))];
          end else begin : g_pass
            assign group_generate[position] = g_level[level-1].group_generate[position];
            assign group_propagate[position] = g_level[level-1].group_propagate[position];
          end
        end
      end
    end
  endgenerate

  assign carry = {g_level[LEVELS].group_generate[WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;
  assign carry_out = g_level[LEVELS].group_generate[WIDTH-1];
  assign unused_propagate = g_level[LEVELS].group_propagate;

endmodule
