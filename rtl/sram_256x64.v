// Single-port SRAM wrapper around the kit macro fakeram_256x64, read data valid the cycle after a read.
module sram_256x64 (
  input  wire          clk,
  input  wire          enable,
  input  wire          write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
