// Two-stage synchronizer for one level signal, built from kit flops so that it stays off the scan chains.
module cell_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  wire first_n;

  // The kit flop has only an inverted output, so the second stage restores the polarity.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (first_n),
    .QN  (data_out)
  );

endmodule
