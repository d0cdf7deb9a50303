`timescale 1ns/1ps
module activity_tb;

  localparam real LIMIT_NS = 40000.0;
  localparam      RAMP_BEATS = 400;
  localparam      WINDOW_CYCLES = 400;
  localparam      PEERS = 12;
  localparam      LATENCY = 150;
  localparam      INTERLEAVE = 4;

  localparam [13:0] STATUS = 14'h0004;
  localparam [13:0] PWR_CTRL = 14'h0008;
  localparam [13:0] PWR_SETTLE = 14'h000C;
  localparam [13:0] INFLIGHT_CAP = 14'h1008;
  localparam [13:0] QUIET_TIME = 14'h100C;
  localparam [13:0] ENG_STATUS = 14'h1010;
  localparam [13:0] POST_ADDR_LO = 14'h1020;
  localparam [13:0] POST_ADDR_HI = 14'h1024;
  localparam [13:0] POST_KEY = 14'h1028;
  localparam [13:0] POST_LENGTH = 14'h102C;
  localparam [13:0] POST_QP = 14'h1030;
  localparam [13:0] POST = 14'h1034;
  localparam [13:0] BASE = 14'h2000;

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
  reg  [7:0]   crd_count = 8'd0;
  reg          reg_req = 1'b0;
  reg          reg_wr = 1'b0;
  reg  [13:0]  reg_addr = 14'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg          pwr_ok = 1'b0;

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
    .dma_ready (1'b1),
    .req_valid (req_valid),
    .req_desc  (req_desc),
    .req_ready (1'b1),
    .crd_count (crd_count),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (1'b1),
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
    .scan_in   (18'd0),
    .scan_out  (scan_out)
  );

  // RUN
  reg [8*8-1:0]    load;
  reg [8*1024-1:0] vcd;

  task finish;
    input [8*64-1:0] reason;
    begin
      if (reason != 0) $display("FAIL %0s at %0.1f ns", reason, $realtime);
      $display("DONE");
      $finish;
    end
  endtask

  initial begin
    #(LIMIT_NS);
    finish("watchdog");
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
      if (reg_ack !== 1'b1 || reg_err !== 1'b0) finish("register access failed");
      read_data = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_wr = 1'b0;
    end
  endtask

  // CREDITS
  // 8,192 credits at the start, and one back for every beat accepted, ten cycles later.
  reg [9:0] credit_returns = 10'd0;
  integer   credits_granted = 0;

  always @(negedge clk) begin
    if (credits_granted < 8192 && rst_n) begin
      crd_count = 8'd128;
      credits_granted = credits_granted + 128;
    end else begin
      crd_count = {7'd0, credit_returns[9]};
    end
  end

  always @(posedge clk) credit_returns = {credit_returns[8:0], rsp_valid & rsp_ready};

  // RESPONDER
  // Accepted reads wait LATENCY cycles, then up to INTERLEAVE of them send their beats in turn, one beat per
  // cycle, with random data.
  reg [8:0]  queue_tag [0:255];
  reg [6:0]  queue_beats [0:255];
  integer    queue_due [0:255];
  integer    queue_head = 0;
  integer    queue_tail = 0;
  reg [8:0]  active_tag [0:INTERLEAVE-1];
  reg [6:0]  active_left [0:INTERLEAVE-1];
  integer    turn = 0;
  integer    cycle = 0;
  integer    beats_accepted = 0;
  integer    slot;
  integer    seed = 11;
  reg        offered = 1'b0;

  initial begin
    for (slot = 0; slot < INTERLEAVE; slot = slot + 1) active_left[slot] = 7'd0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (req_valid === 1'b1) begin
      queue_tag[queue_tail % 256] = req_desc[127:119];
      queue_beats[queue_tail % 256] = (req_desc[118:106] + 13'd63) >> 6;
      queue_due[queue_tail % 256] = cycle + LATENCY;
      queue_tail = queue_tail + 1;
    end
    if (offered && rsp_ready === 1'b1) begin
      beats_accepted = beats_accepted + 1;
      active_left[turn] = active_left[turn] - 7'd1;
      turn = (turn + 1) % INTERLEAVE;
    end
  end

  always @(negedge clk) begin
    for (slot = 0; slot < INTERLEAVE; slot = slot + 1) begin
      if (active_left[slot] == 7'd0 && queue_head != queue_tail && queue_due[queue_head % 256] <= cycle) begin
        active_tag[slot] = queue_tag[queue_head % 256];
        active_left[slot] = queue_beats[queue_head % 256];
        queue_head = queue_head + 1;
      end
    end
    slot = 0;
    while (slot < INTERLEAVE && active_left[turn] == 7'd0) begin
      turn = (turn + 1) % INTERLEAVE;
      slot = slot + 1;
    end
    offered = active_left[turn] != 7'd0;
    rsp_valid = offered;
    rsp_hdr = offered ? {23'd0, active_tag[turn]} : 32'd0;
    if (offered) rsp_data = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                             $random(seed)};
  end

  // ACTIVITY WINDOW
  task dump_window;
    begin
      $display("WINDOW %0.1f %0d", $realtime, WINDOW_CYCLES);
      $dumpfile(vcd);
      $dumpvars(2, activity_tb.dut);
      repeat (WINDOW_CYCLES) @(posedge clk);
      $dumpflush;
      $display("WINDOW_END %0.1f %0d", $realtime, beats_accepted);
    end
  endtask

  // SEQUENCE
  integer peer;
  integer beats_before;

  initial begin
    if (!$value$plusargs("load=%s", load) || (load != "full" && load != "idle")) finish("no +load=full or idle");
    if (!$value$plusargs("vcd=%s", vcd)) finish("no +vcd");

    #20.0;
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_access(1'b1, PWR_SETTLE, 32'd4);
    register_access(1'b1, PWR_CTRL, 32'd1);
    read_data = 32'd0;
    while (read_data[10:8] !== 3'd4) register_access(1'b0, STATUS, 32'd0);
    register_access(1'b1, QUIET_TIME, 32'd64);

    if (load == "idle") begin
      // Quiet time over, nothing posted, the engine idle
      repeat (200) @(posedge clk);
      register_access(1'b0, ENG_STATUS, 32'd0);
      if (read_data[1:0] !== 2'b10) finish("engine not idle and out of quiet time");
      repeat (100) @(posedge clk);
      dump_window;
    end else begin
      // Every peer is posted with the cap at 0, so the traffic starts at once when it is raised.
      register_access(1'b1, INFLIGHT_CAP, 32'd0);
      register_access(1'b1, POST_ADDR_HI, 32'h0000_7000);
      register_access(1'b1, POST_LENGTH, 32'd262144);
      register_access(1'b1, POST_QP, 32'h0000_0321);
      for (peer = 0; peer < PEERS; peer = peer + 1) begin
        register_access(1'b1, BASE + peer * 8, 32'h0010_0000 * peer);
        register_access(1'b1, BASE + peer * 8 + 4, 32'h0000_0A2A);
        register_access(1'b1, POST_ADDR_LO, 32'h0200_0000 * peer);
        register_access(1'b1, POST_KEY, 32'hC0DE_0000 + peer);
        register_access(1'b1, POST, peer);
      end
      register_access(1'b1, INFLIGHT_CAP, 32'd16);
      while (beats_accepted < RAMP_BEATS) @(posedge clk);
      beats_before = beats_accepted;
      dump_window;
      if (beats_accepted - beats_before < WINDOW_CYCLES * 9 / 10) finish("less than 0.9 beats per cycle in the window");
    end
    finish(0);
  end

endmodule
