// Base table on the always-on supply: the destination base SRAM, shared by engine reads and register accesses.
module base_table (
  input  wire        clk,
  // ENGINE, CLAMPED
  input  wire        engine_read,
  input  wire [7:0]  engine_peer,
  output wire [63:0] read_data,              // valid the cycle after a read
  // REGISTER ACCESS
  input  wire        register_request,
  input  wire        register_write,
  input  wire [7:0]  register_peer,
  input  wire [63:0] register_data,
  output wire        register_grant
);

  // The engine read is served in its own cycle, and a register access waits for a cycle without one.
  assign register_grant = register_request && !engine_read;

  sram_256x64 u_base_mem (
    .clk        (clk),
    .enable     (engine_read || register_request),
    .write      (register_grant && register_write),
    .address    (engine_read ? engine_peer : register_peer),
    .write_data (register_data),
    .read_data  (read_data)
  );

endmodule
