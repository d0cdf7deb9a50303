// Reset synchronizer: asserts at once with reset_in_n and releases on the second clock edge after it rises.
module cell_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  wire first_n;

  // Stage 1 is preset to QN = 1 and stage 2 cleared to QN = 0 while reset_in_n is low.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (reset_out_n)
  );

endmodule
