// Registered copies of the engine reset, one for each region that the reset serves.
module reset_copy #(
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              reset_in_n,
  input  wire              scan_mode,
  output wire [COPIES-1:0] reset_out_n
);

  genvar copy;

  // Each copy is a kit flop, because synthesis merges equal registers. scan_mode holds every copy released, as it
  // holds the engine reset itself, whatever a scan shift has left in the flop.
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
      wire stored_n;

      cell_flop u_copy (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (reset_in_n),
        .data_out (stored_n)
      );

      assign reset_out_n[copy] = stored_n | scan_mode;
    end
  endgenerate

endmodule
