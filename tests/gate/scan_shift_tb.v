`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 18;
  localparam MAX_CYCLES = 16384;

  // CLOCKS
  // Both clocks run at 10 ns with the same edges, so every chain shifts on one time base.
  reg clk = 1'b0;

  always #5.0 clk = ~clk;

  // PORTS
  reg  [17:0]  scan_in = 18'd0;
  wire [17:0]  scan_out;

  wire         rsp_ready;
  wire         dma_valid;
  wire [63:0]  dma_addr;
  wire [511:0] dma_data;
  wire [63:0]  dma_be;
  wire         req_valid;
  wire [127:0] req_desc;
  wire         cpl_valid;
  wire [31:0]  cpl_data;
  wire         reg_ack;
  wire         reg_err;
  wire [31:0]  reg_rdata;
  wire         pwr_req;

  a2a_pull dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .rsp_valid (1'b0),
    .rsp_hdr   (32'd0),
    .rsp_data  (512'd0),
    .rsp_ready (rsp_ready),
    .dma_valid (dma_valid),
    .dma_addr  (dma_addr),
    .dma_data  (dma_data),
    .dma_be    (dma_be),
    .dma_ready (1'b1),
    .req_valid (req_valid),
    .req_desc  (req_desc),
    .req_ready (1'b1),
    .crd_count (8'd0),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (1'b1),
    .reg_req   (1'b0),
    .reg_wr    (1'b0),
    .reg_addr  (14'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .pwr_req   (pwr_req),
    .pwr_ok    (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERNS
  // Each chain named in +chains gets its own 32-bit LFSR sequence, and the others 0. Bit c enters before edge c,
  // and scan_out is sampled at every edge before the flops change. The streams are printed with bit 0 last.
  reg [31:0]           lfsr [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
  integer              cycles;
  reg [CHAINS-1:0]     driven;
  integer              cycle;
  integer              chain;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL no +cycles");
      $finish;
    end
    if (!$value$plusargs("chains=%d", driven)) driven = {CHAINS{1'b1}};
    if (cycles > MAX_CYCLES) begin
      $display("FAIL +cycles over %0d", MAX_CYCLES);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1357_9BDF ^ (32'h9E37_79B9 * (chain + 1));
      sent[chain] = {MAX_CYCLES{1'b0}};
      seen[chain] = {MAX_CYCLES{1'b0}};
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0] & driven[chain];
        sent[chain][cycle] = lfsr[chain][0] & driven[chain];
      end
      @(posedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) seen[chain][cycle] = scan_out[chain];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("IN %0d %b", chain, sent[chain]);
      $display("OUT %0d %b", chain, seen[chain]);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
