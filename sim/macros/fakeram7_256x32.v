// Behavioural model of the kit macro fakeram7_256x32: synchronous read of the old word, unknown data after a cycle without ce_in.
module fakeram7_256x32 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
