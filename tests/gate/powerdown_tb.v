`timescale 1ns/1ps
module powerdown_tb;

  localparam real REGULATOR_RISE_NS = 1500.0;
  localparam real REGULATOR_FALL_NS = 1200.0;
  localparam real LIMIT_NS = 100000.0;

  localparam [13:0] ID = 14'h0000;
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
  localparam FORCED_EVENTS = 3;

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
  // pwr_ok follows pwr_req after the rise or fall time, checked every 10 ns. A pwr_req that rises again before
  // pwr_ok has fallen leaves pwr_ok high, as from a rail that never went down.
  realtime pwr_req_changed = 0.0;

  always @(pwr_req) pwr_req_changed = $realtime;

  always begin
    #10.0;
    if (pwr_req === 1'b1 && !pwr_ok && $realtime - pwr_req_changed >= REGULATOR_RISE_NS) pwr_ok = 1'b1;
    if (pwr_req !== 1'b1 && pwr_ok && $realtime - pwr_req_changed >= REGULATOR_FALL_NS) pwr_ok = 1'b0;
  end

  // RAIL
  // Once armed, the engine nets go unknown whenever pwr_req falls, and come back with pwr_ok.
  reg rail_armed = 1'b0;
  reg rail_off = 1'b0;
  integer rail_cycles = 0;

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
      rail_cycles = rail_cycles + 1;
      engine_on;
      step("rail_on");
    end
  end

  // REGULATOR HANDSHAKE CHECKS
  // The clamps may open only once pwr_ok has been 0 and then 1 since they last closed, and a power-up request
  // must wait for pwr_ok low. pwr_ok is 0 from the start, which counts for the first power-up.
  reg     clamps_were_open = 1'b0;
  reg     ok_was_low = 1'b1;
  reg     ok_came_back = 1'b0;
  integer clamp_openings = 0;

  always @(pwr_ok) begin
    if (pwr_ok === 1'b0) ok_was_low = 1'b1;
    if (pwr_ok === 1'b1 && ok_was_low) ok_came_back = 1'b1;
  end

  always @(posedge clk) begin
    if (checking) begin
      if (clamps_open !== 1'b0 && !clamps_were_open) begin
        clamp_openings = clamp_openings + 1;
        if (!ok_came_back) fail("clamps opened before pwr_ok had been 0 and then 1");
      end
      if (clamps_open === 1'b0 && clamps_were_open) begin
        ok_was_low = !pwr_ok;
        ok_came_back = 1'b0;
      end
      clamps_were_open = clamps_open !== 1'b0;
    end
  end

  always @(posedge pwr_req) begin
    if (checking && pwr_ok !== 1'b0) fail("pwr_req rose with pwr_ok still high");
  end

  // END OF RUN
  task finish;
    begin
      $display("SAMPLES %0d %0d", output_samples, aon_samples);
      $display("OPENINGS %0d %0d", clamp_openings, rail_cycles);
      $display("DONE %0d", failures);
      $finish;
    end
  endtask

  // A failing run ends 2 us after its first failure, so that a fault case need not run on to the watchdog.
  initial begin
    wait (failures != 0);
    #2000.0;
    finish;
  end

  // REGISTER MASTER
  // Every access is printed for the reference model, a write with the time of its request, since it can take
  // effect before its acknowledge, and a read with the time of its acknowledge.
  reg [31:0] read_data;
  reg        read_error;
  realtime   access_start;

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
      access_start = $realtime;
      cycles = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && cycles < 100) begin
        @(posedge reg_clk);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) fail("register access not acknowledged");
      read_data = reg_rdata;
      read_error = reg_err;
      $display("REG %0.3f %0d %h %h %h %b", write ? access_start : $realtime, write, address, data, read_data,
               read_error);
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

  task power_up;
    begin
      register_write(PWR_CTRL, 32'd1);
      wait_power_state(3'd4, 200);
      step("engine_on");
      register_write(QUIET_TIME, 32'd64);
    end
  endtask

  task power_down;
    input [31:0] control;
    begin
      register_write(PWR_CTRL, control);
      wait_power_state(3'd0, 200);
      if (!rail_off) fail("rail not off after power-down");
      step("engine_off");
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

  // CREDIT SOURCE
  // Grants and returns queue up and leave at most 255 a cycle. One credit comes back for every beat accepted at
  // rsp, so the pool stays whole while nothing is lost. Each count the block samples is printed.
  integer credit_pending = 0;

  always @(negedge clk) begin
    if (credit_pending > 255) begin
      crd_count = 8'd255;
      credit_pending = credit_pending - 255;
    end else begin
      crd_count = credit_pending;
      credit_pending = 0;
    end
  end

  always @(posedge clk) begin
    if (checking && crd_count != 8'd0) $display("CREDIT %0.3f %0d", $realtime, crd_count);
  end

  task grant_credits;
    input integer count;
    begin
      @(negedge clk);
      credit_pending = credit_pending + count;
    end
  endtask

  task wait_credits_settled;
    begin
      wait (credit_pending == 0);
      repeat (6) @(posedge clk);
    end
  endtask

  // DESCRIPTORS
  // A descriptor offered while req_ready is low is printed once, when it is first seen waiting.
  reg [8:0]  fifo_tag [0:63];
  reg [12:0] fifo_length [0:63];
  integer    fifo_in = 0;
  integer    fifo_out = 0;
  reg        wait_seen = 1'b0;

  always @(posedge clk) begin
    if (checking && req_valid === 1'b1 && req_ready === 1'b1) begin
      $display("DESC %0.3f %h", $realtime, req_desc);
      fifo_tag[fifo_in % 64] = req_desc[127:119];
      fifo_length[fifo_in % 64] = req_desc[118:106];
      fifo_in = fifo_in + 1;
      wait_seen = 1'b0;
    end else if (checking && req_valid === 1'b1 && !wait_seen) begin
      $display("WAIT %0.3f %h", $realtime, req_desc);
      wait_seen = 1'b1;
    end else if (req_valid !== 1'b1) begin
      wait_seen = 1'b0;
    end
  end

  // RESPONDER
  // Reads are served in the order accepted, each starting 20 cycles after the one before has ended, with one beat
  // per cycle while rsp_ready.
  reg [8:0]  read_tag;
  reg [12:0] read_length;
  integer    read_serial = 0;
  integer    beat;

  always begin
    wait (fifo_out != fifo_in);
    read_tag = fifo_tag[fifo_out % 64];
    read_length = fifo_length[fifo_out % 64];
    fifo_out = fifo_out + 1;
    read_serial = read_serial + 1;
    repeat (20) @(negedge clk);
    beat = 0;
    while (beat < (read_length + 63) / 64) begin
      @(negedge clk);
      rsp_valid = 1'b1;
      rsp_hdr = {23'd0, read_tag};
      rsp_data = {16{read_serial[7:0], beat[7:0], read_tag[7:0], 8'hA7}};
      @(posedge clk);
      if (rsp_ready === 1'b1) begin
        $display("BEAT %0.3f %h %h", $realtime, rsp_hdr, rsp_data);
        beat = beat + 1;
        credit_pending = credit_pending + 1;
      end
    end
    @(negedge clk);
    rsp_valid = 1'b0;
  end

  // HOST WRITES AND COMPLETIONS
  integer completions = 0;

  always @(posedge clk) begin
    if (checking && dma_valid === 1'b1 && dma_ready === 1'b1)
      $display("DMA %0.3f %h %h %h", $realtime, dma_addr, dma_be, dma_data);
    if (checking && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      $display("CPL %0.3f %h", $realtime, cpl_data);
      completions = completions + 1;
    end
  end

  // POSTS
  task post;
    input integer index;
    input [23:0]  length;
    begin
      register_write(POST_ADDR_LO, 32'h0004_1000 + 32'h0010_0000 * index);
      register_write(POST_ADDR_HI, 32'h0000_7A2A);
      register_write(POST_KEY, 32'h5EED_0000 | index);
      register_write(POST_LENGTH, length);
      register_write(POST_QP, 32'h0000_0102);
      register_write(POST, peer_number[index]);
      register_read(POST);
      if (read_data[8] !== 1'b0) fail("post rejected");
    end
  endtask

  task pull;
    input integer index;
    input [23:0]  length;
    integer       cycles;
    begin
      completions = 0;
      post(index, length);
      cycles = 0;
      while (completions == 0 && cycles < 2000 + 4 * length / 64) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (completions != 1) fail("no completion");
      register_read(BYTES + {peer_number[index], 2'd0});
      step("pull_done");
    end
  endtask

  // FORCED POWER-DOWN WITH A DESCRIPTOR WAITING
  // req_ready is held low, so the claimed descriptor waits with its credits taken until the clamps close.
  task forced_power_down;
    input integer index;
    integer       cycles;
    begin
      req_ready = 1'b0;
      post(index, 24'd4096);
      cycles = 0;
      while (req_valid !== 1'b1 && cycles < 2000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (req_valid !== 1'b1) fail("no descriptor waiting at req");
      wait_credits_settled;
      register_read(CREDITS);
      power_down(32'd2);
      @(negedge clk);
      req_ready = 1'b1;
      power_up;
      wait_credits_settled;
      register_read(CREDITS);
    end
  endtask

  // SEQUENCE
  integer event_index;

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
    register_read(ID);
    grant_credits(64);

    // FIRST POWER-UP
    register_write(PWR_SETTLE, 32'd16);
    power_up;

    // BASES AND A SHORT PULL
    for (peer_index = 0; peer_index < PEERS; peer_index = peer_index + 1) write_base(peer_index);
    check_bases;
    pull(2, 24'd320);

    // POWER-DOWN
    rail_armed = 1'b1;
    power_down(32'd0);

    // WHILE OFF
    check_bases;
    peer_base[4] = 64'h1357_9BDF_0246_8AC0;
    write_base(4);
    grant_credits(8);

    // SECOND POWER-UP
    power_up;
    register_read(ENG_STATUS);
    if (read_data[24:16] !== 9'd0) fail("peers active after power-up");
    wait_credits_settled;
    register_read(CREDITS);
    check_bases;
    pull(3, 24'd192);

    // QUICK POWER-UP AFTER A POWER-DOWN
    // ON is written again at once, while pwr_ok is still high from before.
    register_write(PWR_CTRL, 32'd0);
    register_write(PWR_CTRL, 32'd1);
    if (pwr_ok !== 1'b1) fail("bench: pwr_ok already low at the quick power-up");
    step("quick_up");
    wait_power_state(3'd4, 200);
    step("engine_on");
    register_write(QUIET_TIME, 32'd64);
    pull(4, 24'd4226);

    // QUICK POWER-UP AFTER REG_RST_N
    @(negedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    $display("REGRESET %0.3f", $realtime);
    #40.0;
    reg_rst_n = 1'b1;
    register_write(PWR_CTRL, 32'd1);
    if (pwr_ok !== 1'b1) fail("bench: pwr_ok already low at the quick power-up");
    step("quick_up");
    wait_power_state(3'd4, 200);
    step("engine_on");
    register_write(QUIET_TIME, 32'd64);
    check_bases;
    pull(5, 24'd300);

    // FORCED POWER-DOWNS
    for (event_index = 0; event_index < FORCED_EVENTS; event_index = event_index + 1) forced_power_down(event_index);

    // PULL AFTER THEM
    // Three reads of 64 beats against a pool of 72 credits, so each waits for the returns of the one before.
    pull(0, 24'd12288);

    repeat (50) @(posedge clk);
    finish;
  end

endmodule
