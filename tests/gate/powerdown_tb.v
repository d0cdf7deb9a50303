`timescale 1ns/1ps
module powerdown_tb;

  localparam real REGULATOR_RISE_NS = 1500.0;
  localparam real REGULATOR_FALL_NS = 1200.0;
  localparam real LIMIT_NS = 40000.0;

  localparam [13:0] STATUS = 14'h0004;
  localparam [13:0] PWR_CTRL = 14'h0008;
  localparam [13:0] PWR_SETTLE = 14'h000C;
  localparam [13:0] QUIET_TIME = 14'h100C;
  localparam [13:0] ENG_STATUS = 14'h1010;
  localparam [13:0] CREDITS = 14'h1014;
  localparam [13:0] POST_ADDR_LO = 14'h1020;
  localparam [13:0] POST_ADDR_HI = 14'h1024;
  localparam [13:0] POST_KEY = 14'h1028;
  localparam [13:0] POST_LENGTH = 14'h102C;
  localparam [13:0] POST_QP = 14'h1030;
  localparam [13:0] POST = 14'h1034;
  localparam [13:0] BYTES = 14'h1400;
  localparam [13:0] BASE = 14'h2000;

  localparam PEERS = 6;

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
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          rsp_valid = 1'b0;
  reg  [31:0]  rsp_hdr = 32'd0;
  reg  [511:0] rsp_data = 512'd0;
  reg          dma_ready = 1'b1;
  reg          req_ready = 1'b1;
  reg  [7:0]   crd_count = 8'd0;
  reg          cpl_ready = 1'b1;
  reg          reg_req = 1'b0;
  reg          reg_wr = 1'b0;
  reg  [13:0]  reg_addr = 14'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg          pwr_ok = 1'b0;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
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
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ENGINE FORCES AND WATCHED INPUTS
  reg engine_restored = 1'b0;

  `include "powerdown.vh"

  reg [AON_WATCHED-1:0] aon_reported = 0;
  integer               aon_samples = 0;

  task aon_unknown;
    input integer index;
    begin
      aon_samples = aon_samples + 1;
      if (!aon_reported[index]) $display("XAON %0.3f %0d", $realtime, index);
      aon_reported[index] = 1'b1;
    end
  endtask

  // FAILURES
  integer failures = 0;

  task fail;
    input [8*96-1:0] reason;
    begin
      failures = failures + 1;
      $display("FAIL %0s at %0.1f ns", reason, $realtime);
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

  // OUTPUT AND ALWAYS-ON CHECKS
  // Each change in the set of unknown output bits is printed, in the order of all_outputs. The always-on inputs
  // are watched at every clk edge while the clamps are closed, from the end of the first reset on, so the
  // engine is unknown both before the first power-up and after the forces.
  wire [856:0] all_outputs = {rsp_ready, dma_valid, dma_addr, dma_data, dma_be, req_valid, req_desc, cpl_valid,
                              cpl_data, reg_ack, reg_err, reg_rdata, pwr_req, scan_out};
  reg  [856:0] unknown_last = 857'd0;
  reg  [856:0] unknown;
  reg          checking = 1'b0;
  integer      output_samples = 0;

  task check_outputs;
    begin
      unknown = all_outputs ^ all_outputs;
      if (unknown !== unknown_last) $display("XOUT %0.3f %b", $realtime, unknown);
      unknown_last = unknown;
      if (^unknown === 1'bx) output_samples = output_samples + 1;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_outputs;
      if (clamps_open !== 1'b1) check_aon;
    end
  end

  always @(posedge reg_clk) begin
    if (checking) check_outputs;
  end

  // REGULATOR
  // pwr_ok follows pwr_req after the rise or fall time, checked every 10 ns.
  realtime pwr_req_changed = 0.0;

  always @(pwr_req) pwr_req_changed = $realtime;

  always begin
    #10.0;
    if (pwr_req === 1'b1 && !pwr_ok && $realtime - pwr_req_changed >= REGULATOR_RISE_NS) pwr_ok = 1'b1;
    if (pwr_req !== 1'b1 && pwr_ok && $realtime - pwr_req_changed >= REGULATOR_FALL_NS) pwr_ok = 1'b0;
  end

  // RAIL
  // The engine nets go unknown once pwr_req has fallen after a power-down, and come back with pwr_ok.
  reg rail_armed = 1'b0;
  reg rail_off = 1'b0;

  always @(negedge pwr_req) begin
    if (rail_armed && !rail_off) begin
      rail_off = 1'b1;
      engine_off;
      step("rail_off");
    end
  end

  always @(posedge pwr_ok) begin
    if (rail_off) begin
      rail_off = 1'b0;
      rail_armed = 1'b0;
      engine_on;
      step("rail_on");
    end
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

  task register_write;
    input [13:0] address;
    input [31:0] data;
    begin
      register_access(1'b1, address, data);
      if (read_error !== 1'b0) fail("register write failed");
    end
  endtask

  task register_read;
    input [13:0] address;
    begin
      register_access(1'b0, address, 32'd0);
      if (read_error !== 1'b0) fail("register read failed");
    end
  endtask

  task wait_power_state;
    input [2:0]   state;
    input integer polls;
    integer       count;
    begin
      count = 0;
      register_read(STATUS);
      while (read_data[10:8] !== state && count < polls) begin
        #50.0;
        register_read(STATUS);
        count = count + 1;
      end
      if (read_data[10:8] !== state) fail("power state not reached");
    end
  endtask

  // BASES
  reg [7:0]  peer_number [0:PEERS-1];
  reg [63:0] peer_base [0:PEERS-1];
  integer    peer_index;

  task write_base;
    input integer index;
    begin
      register_write(BASE + {peer_number[index], 3'd0}, peer_base[index][31:0]);
      register_write(BASE + {peer_number[index], 3'd4}, peer_base[index][63:32]);
    end
  endtask

  reg [63:0] base_read;

  task check_bases;
    begin
      for (peer_index = 0; peer_index < PEERS; peer_index = peer_index + 1) begin
        register_read(BASE + {peer_number[peer_index], 3'd0});
        base_read[31:0] = read_data;
        register_read(BASE + {peer_number[peer_index], 3'd4});
        base_read[63:32] = read_data;
        $display("BASE %0d %h %h", peer_number[peer_index], peer_base[peer_index], base_read);
        if (base_read !== {peer_base[peer_index][63:6], 6'd0}) fail("base read back differs");
      end
    end
  endtask

  // CREDITS
  task grant_credits;
    input [7:0] count;
    begin
      @(negedge clk);
      crd_count = count;
      @(negedge clk);
      crd_count = 8'd0;
    end
  endtask

  // RESPONDER
  // One read at a time: its beats follow the accepted descriptor after 20 cycles, one per cycle while rsp_ready.
  reg [8:0]  read_tag;
  reg [12:0] read_length;
  reg        read_pending = 1'b0;
  integer    reads_seen = 0;

  always @(posedge clk) begin
    if (checking && req_valid === 1'b1 && req_ready === 1'b1) begin
      read_tag = req_desc[127:119];
      read_length = req_desc[118:106];
      read_pending = 1'b1;
      reads_seen = reads_seen + 1;
    end
  end

  integer beat;
  integer beats_sent = 0;

  always begin
    wait (read_pending);
    read_pending = 1'b0;
    repeat (20) @(negedge clk);
    beat = 0;
    while (beat < (read_length + 63) / 64) begin
      @(negedge clk);
      rsp_valid = 1'b1;
      rsp_hdr = {23'd0, read_tag};
      rsp_data = {16{beat[7:0], read_tag[7:0], 16'hD47A}};
      @(posedge clk);
      if (rsp_ready === 1'b1) begin
        beat = beat + 1;
        beats_sent = beats_sent + 1;
      end
    end
    @(negedge clk);
    rsp_valid = 1'b0;
  end

  // HOST WRITES AND COMPLETIONS
  reg [63:0] expected_base;
  reg [7:0]  expected_peer;
  integer    host_writes = 0;
  integer    completions = 0;

  always @(posedge clk) begin
    if (checking && dma_valid === 1'b1 && dma_ready === 1'b1) begin
      if (dma_addr !== expected_base + 64 * host_writes) fail("host write address differs");
      if (dma_data !== {16{host_writes[7:0], read_tag[7:0], 16'hD47A}}) fail("host write data differs");
      host_writes = host_writes + 1;
    end
    if (checking && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      if (cpl_data !== {expected_peer, 11'd0, read_length}) fail("completion differs");
      completions = completions + 1;
    end
  end

  task pull;
    input integer index;
    input [12:0]  length;
    integer       cycles;
    begin
      host_writes = 0;
      completions = 0;
      expected_peer = peer_number[index];
      expected_base = {peer_base[index][63:6], 6'd0};
      register_write(POST_ADDR_LO, 32'h0004_1000);
      register_write(POST_ADDR_HI, 32'h0000_7A2A);
      register_write(POST_KEY, 32'h5EED_0000 | index);
      register_write(POST_LENGTH, length);
      register_write(POST_QP, 32'h0000_0102);
      register_write(POST, peer_number[index]);
      register_read(POST);
      if (read_data[8] !== 1'b0) fail("post rejected");
      cycles = 0;
      while (completions == 0 && cycles < 4000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (completions != 1) fail("no completion");
      if (host_writes != (length + 63) / 64) fail("host write count differs");
      register_read(BYTES + {peer_number[index], 2'd0});
      if (read_data !== length) fail("BYTES differs");
    end
  endtask

  // SEQUENCE
  initial begin
    peer_number[0] = 8'd0;
    peer_number[1] = 8'd1;
    peer_number[2] = 8'd2;
    peer_number[3] = 8'd77;
    peer_number[4] = 8'd128;
    peer_number[5] = 8'd255;
    peer_base[0] = 64'h0123_4567_89AB_CDC0;
    peer_base[1] = 64'hFEDC_BA98_7654_3200;
    peer_base[2] = 64'h0000_0040_0001_0000;
    peer_base[3] = 64'hA5A5_5A5A_C3C3_3C00;
    peer_base[4] = 64'h8000_0000_0000_0040;
    peer_base[5] = 64'hFFFF_FFFF_FFFF_FFC0;

    // BOTH RESETS
    #20.0;
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    step("reset_end");
    repeat (20) @(posedge clk);
    grant_credits(8'd64);

    // FIRST POWER-UP
    register_write(PWR_SETTLE, 32'd16);
    register_write(PWR_CTRL, 32'd1);
    wait_power_state(3'd4, 200);
    step("engine_on");
    register_write(QUIET_TIME, 32'd64);

    // BASES AND A SHORT PULL
    for (peer_index = 0; peer_index < PEERS; peer_index = peer_index + 1) write_base(peer_index);
    check_bases;
    pull(2, 13'd320);
    step("pull_done");

    // POWER-DOWN
    rail_armed = 1'b1;
    register_write(PWR_CTRL, 32'd0);
    wait_power_state(3'd0, 200);
    if (!rail_off) fail("rail not off after power-down");
    step("engine_off");

    // WHILE OFF
    check_bases;
    peer_base[4] = 64'h1357_9BDF_0246_8AC0;
    write_base(4);
    grant_credits(8'd8);

    // SECOND POWER-UP
    register_write(PWR_CTRL, 32'd1);
    wait_power_state(3'd4, 200);
    step("engine_on");
    register_read(ENG_STATUS);
    if (read_data[24:16] !== 9'd0) fail("peers active after power-up");
    register_read(CREDITS);
    if (read_data[15:0] !== 16'd67) fail("credit counter differs after power-up");
    check_bases;
    register_write(QUIET_TIME, 32'd64);
    pull(3, 13'd192);
    step("pull_done");

    repeat (50) @(posedge clk);
    $display("SAMPLES %0d %0d", output_samples, aon_samples);
    $display("DONE %0d", failures);
    $finish;
  end

endmodule
