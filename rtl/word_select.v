// Binary mux tree that returns one word of a flat array, or zero for an index past the last word.
module word_select #(
  parameter WIDTH       = 8,
  parameter COUNT       = 4,
  parameter SELECT_BITS = 2
) (
  input  wire [COUNT*WIDTH-1:0] words,
  input  wire [SELECT_BITS-1:0] select,
  output wire [WIDTH-1:0]       word
);

  localparam LEAVES = 1 << SELECT_BITS;

  // Heap node n (root 1, word i at LEAVES + i) is held at (n - 1) * WIDTH.
  wire [(2*LEAVES-1)*WIDTH-1:0] tree;

  genvar leaf;
  genvar level;
  genvar node;

  // LEAVES
  generate
    for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
      if (leaf < COUNT) begin : g_word
        assign tree[(LEAVES+leaf-1)*WIDTH +: WIDTH] = words[leaf*WIDTH +: WIDTH];
      end else begin : g_pad
        assign tree[(LEAVES+leaf-1)*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end
    end
  endgenerate

  // MUX LEVELS
  generate
    for (level = 0; level < SELECT_BITS; level = level + 1) begin : g_level
      for (node = (1 << level); node < (2 << level); node = node + 1) begin : g_node
        assign tree[(node-1)*WIDTH +: WIDTH] = select[SELECT_BITS-1-level] ? tree[(2*node)*WIDTH +: WIDTH]
                                                                            : tree[(2*node-1)*WIDTH +: WIDTH];
      end
    end
  endgenerate

  assign word = tree[WIDTH-1:0];

endmodule
