// Host address of a beat, destination plus beat index, with the carry into the upper bits found in log depth.
module beat_address (
  input  wire [57:0] dest,
  input  wire [5:0]  beat,
  output wire [57:0] addr
);

  // LOW BITS
  wire [6:0] low_sum = {1'b0, dest[5:0]} + {1'b0, beat};

  // UPPER BITS
  // Prefix AND of the upper destination bits, so an upper bit takes the carry when every upper bit below it is one.
  // The levels are kept because synthesis otherwise folds the tree into a chain of AND gates after the tag macro.
  (* keep *) wire [51*7-1:0] all_ones;

  assign all_ones[50:0] = dest[56:6];

  genvar level;
  genvar position;

  generate
    for (level = 1; level <= 6; level = level + 1) begin : g_level
      for (position = 0; position < 51; position = position + 1) begin : g_position
        if (position >= (1 << (level - 1))) begin : g_join
          assign all_ones[level*51 + position] = all_ones[(level-1)*51 + position]
                                               & all_ones[(level-1)*51 + position - (1 << (level - 1))];
        end else begin : g_pass
          assign all_ones[level*51 + position] = all_ones[(level-1)*51 + position];
        end
      end
    end
  endgenerate

  wire [51:0] carry_in = {all_ones[6*51 +: 51], 1'b1} & {52{low_sum[6]}};

  assign addr = {dest[57:6] ^ carry_in, low_sum[5:0]};

endmodule
