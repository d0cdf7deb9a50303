// Trivial top around the block, which links to its timing model for the hand-off model check.
module handoff_top (
  input  wire       clk,
  input  wire [7:0] crd_count,
  output wire       req_valid
);

  a2a_pull u_block (
    .clk       (clk),
    .crd_count (crd_count),
    .req_valid (req_valid)
  );

endmodule
