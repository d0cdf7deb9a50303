`timescale 1ns/1ps
module reset_x_tb;

  localparam real RESET_START_NS = 50.3;
  localparam real RESET_NS = 20.0;
  localparam real CHECK_START_NS = RESET_START_NS + 40.0;
  localparam real LIMIT_NS = 20000.0;

  localparam [13:0] ID = 14'h0000;
  localparam [13:0] STATUS = 14'h0004;
  localparam [13:0] PWR_CTRL = 14'h0008;
  localparam [13:0] PWR_SETTLE = 14'h000C;
  localparam [13:0] QUIET_TIME = 14'h100C;
  localparam [13:0] ENG_STATUS = 14'h1010;
  localparam [13:0] CREDITS = 14'h1014;
  localparam [13:0] UNMAPPED = 14'h0010;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // PORTS
  reg          rst_n = 1'b1;
  reg          reg_rst_n = 1'b1;
  reg          rsp_valid = 1'b0;
  reg  [31:0]  rsp_hdr = 32'd0;
  reg  [511:0] rsp_data = 512'd0;
  reg          dma_ready = 1'b0;
  reg          req_ready = 1'b0;
  reg  [7:0]   crd_count = 8'd0;
  reg          cpl_ready = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_wr = 1'b0;
  reg  [13:0]  reg_addr = 14'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg          pwr_ok = 1'b0;
  reg  [17:0]  scan_in = 18'd0;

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
  wire [17:0]  scan_out;

  a2a_pull dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rsp_valid (rsp_valid),
    .rsp_hdr   (rsp_hdr),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready),
    .dma_valid (dma_valid),
    .dma_addr  (dma_addr),
    .dma_data  (dma_data),
    .dma_be    (dma_be),
    .dma_ready (dma_ready),
    .req_valid (req_valid),
    .req_desc  (req_desc),
    .req_ready (req_ready),
    .crd_count (crd_count),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (cpl_ready),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .pwr_req   (pwr_req),
    .pwr_ok    (pwr_ok),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // FAILURES
  integer failures = 0;
  integer samples = 0;

  // The first failure ends the run, because every access after it would wait for its time-out.
  task fail;
    input [8*64-1:0] reason;
    begin
      failures = failures + 1;
      $display("FAIL %0s at %0.1f ns", reason, $realtime);
      $display("SAMPLES %0d", samples);
      $display("DONE %0d", failures);
      $finish;
    end
  endtask

  task step;
    input [8*24-1:0] name;
    begin
      $display("STEP %0s %0.1f", name, $realtime);
    end
  endtask

  initial begin
    #(LIMIT_NS);
    fail("watchdog");
    $display("DONE %0d", failures);
    $finish;
  end

  // OUTPUT CHECK
  // Each change in the set of unknown output bits is printed, in the order of all_outputs.
  wire [856:0] all_outputs = {rsp_ready, dma_valid, dma_addr, dma_data, dma_be, req_valid, req_desc, cpl_valid,
                              cpl_data, reg_ack, reg_err, reg_rdata, pwr_req, scan_out};
  reg  [856:0] unknown_last = 857'd0;
  reg  [856:0] unknown;
  reg          checking = 1'b0;

  task check_outputs;
    begin
      unknown = all_outputs ^ all_outputs;
      if (unknown !== unknown_last) $display("XOUT %0.3f %b", $realtime, unknown);
      unknown_last = unknown;
      samples = samples + 1;
    end
  endtask

  always @(posedge clk) if (checking) check_outputs;
  always @(posedge reg_clk) if (checking) check_outputs;

  initial begin
    #(CHECK_START_NS);
    checking = 1'b1;
    step("check_start");
  end

  // RANDOM STREAM INPUTS
  // Known random values on every clk input from the start, so the state that the reset leaves is all that can
  // be unknown. Beats carry tags of 256 and above, which the engine drops.
  integer seed = 7;

  always @(negedge clk) begin
    rsp_valid = $random(seed);
    rsp_hdr = 32'h0000_0100 | ($random(seed) & 32'h0000_00FF);
    rsp_data = {16{$random(seed)}};
    dma_ready = $random(seed);
    req_ready = $random(seed);
    cpl_ready = $random(seed);
    crd_count = ($random(seed) & 32'h7) == 0 ? 8'd1 : 8'd0;
    scan_in = $random(seed);
  end

  // REGULATOR
  // pwr_ok follows pwr_req after 100 ns, checked every 10 ns.
  realtime pwr_req_changed = 0.0;

  always @(pwr_req) pwr_req_changed = $realtime;

  always begin
    #10.0;
    if (pwr_req === 1'b1 && !pwr_ok && $realtime - pwr_req_changed >= 100.0) pwr_ok = 1'b1;
    if (pwr_req !== 1'b1 && pwr_ok && $realtime - pwr_req_changed >= 100.0) pwr_ok = 1'b0;
  end

  // REGISTER MASTER
  reg [31:0] read_data;
  reg        read_error;

  task register_access;
    input        write;
    input [13:0] address;
    input [31:0] data;
    integer      cycles;
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_wr = write;
      reg_addr = address;
      reg_wdata = data;
      cycles = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && cycles < 100) begin
        @(posedge reg_clk);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) fail("register access not acknowledged");
      read_data = reg_rdata;
      read_error = reg_err;
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_wr = 1'b0;
    end
  endtask

  task wait_power_state;
    input [2:0] state;
    integer     polls;
    begin
      polls = 0;
      register_access(1'b0, STATUS, 32'd0);
      while (read_data[10:8] !== state && polls < 100) begin
        #50.0;
        register_access(1'b0, STATUS, 32'd0);
        polls = polls + 1;
      end
      if (read_data[10:8] !== state) fail("power state not reached");
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    step("reset_start");

    // A read of ID is requested during the reset and held through it.
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        step("reset_end");
      end
      register_access(1'b0, ID, 32'd0);
    join
    if (read_data[31:16] !== 16'hA2A0) fail("ID differs");

    // REGISTER PORT ALONE
    register_access(1'b0, UNMAPPED, 32'd0);
    if (read_error !== 1'b1) fail("unmapped read not refused");
    register_access(1'b0, STATUS, 32'd0);
    register_access(1'b0, ENG_STATUS, 32'd0);
    if (read_error !== 1'b1) fail("engine read with the engine off not refused");

    // ENGINE ON, IDLE
    register_access(1'b1, PWR_SETTLE, 32'd4);
    register_access(1'b1, PWR_CTRL, 32'd1);
    wait_power_state(3'd4);
    step("engine_on");
    register_access(1'b1, QUIET_TIME, 32'd32);
    repeat (400) @(posedge clk);
    register_access(1'b0, ENG_STATUS, 32'd0);
    register_access(1'b0, CREDITS, 32'd0);

    // POWER-DOWN
    register_access(1'b1, PWR_CTRL, 32'd0);
    wait_power_state(3'd0);
    step("engine_off");
    repeat (100) @(posedge clk);
    $display("SAMPLES %0d", samples);
    $display("DONE %0d", failures);
    $finish;
  end

endmodule
