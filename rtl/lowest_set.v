// Priority tree that finds the lowest set bit of a vector in log depth.
module lowest_set #(
  parameter COUNT      = 256,
  parameter INDEX_BITS = 8
) (
  input  wire [COUNT-1:0]      bits,
  output wire                  found,
  output wire [INDEX_BITS-1:0] index
);

  localparam LEAVES = 1 << INDEX_BITS;

  // Heap node n (root 1, bit i at LEAVES + i) is held at n - 1.
  wire [2*LEAVES-2:0]                any_set;
  wire [(2*LEAVES-1)*INDEX_BITS-1:0] first;

  genvar leaf;
  genvar level;
  genvar node;

  // LEAVES
  generate
    for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
      localparam [INDEX_BITS-1:0] LEAF_INDEX = leaf;
      if (leaf < COUNT) begin : g_bit
        assign any_set[LEAVES+leaf-1] = bits[leaf];
      end else begin : g_pad
        assign any_set[LEAVES+leaf-1] = 1'b0;
      end
      assign first[(LEAVES+leaf-1)*INDEX_BITS +: INDEX_BITS] = LEAF_INDEX;
    end
  endgenerate

  // PRIORITY LEVELS
  generate
    for (level = 0; level < INDEX_BITS; level = level + 1) begin : g_level
      for (node = (1 << level); node < (2 << level); node = node + 1) begin : g_node
        assign any_set[node-1] = any_set[2*node-1] | any_set[2*node];
        assign first[(node-1)*INDEX_BITS +: INDEX_BITS] = any_set[2*node-1] ? first[(2*node-1)*INDEX_BITS +: INDEX_BITS]
                                                                           : first[(2*node)*INDEX_BITS +: INDEX_BITS];
      end
    end
  endgenerate

  assign found = any_set[0];
  assign index = first[INDEX_BITS-1:0];

endmodule
