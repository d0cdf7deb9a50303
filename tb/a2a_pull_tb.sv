`timescale 1ns/1ps

`define AWAIT(condition, limit, what) \
  begin \
    int await_start; \
    await_start = cycle; \
    while (!(condition) && error_count == 0) begin \
      @(posedge clk); \
      if (cycle - await_start > (limit)) begin \
        fail($sformatf("timed out after %0d cycles waiting for %s (%s)", limit, what, bench_state())); \
        break; \
      end \
    end \
  end

module a2a_pull_tb;

  // REGISTER MAP
  localparam logic [13:0] REG_ID           = 14'h0000;
  localparam logic [13:0] REG_STATUS       = 14'h0004;
  localparam logic [13:0] REG_PWR_CTRL     = 14'h0008;
  localparam logic [13:0] REG_PWR_SETTLE   = 14'h000C;
  localparam logic [13:0] REG_PEER_COUNT   = 14'h1000;
  localparam logic [13:0] REG_ROTATION     = 14'h1004;
  localparam logic [13:0] REG_INFLIGHT_CAP = 14'h1008;
  localparam logic [13:0] REG_QUIET_TIME   = 14'h100C;
  localparam logic [13:0] REG_ENG_STATUS   = 14'h1010;
  localparam logic [13:0] REG_CREDITS      = 14'h1014;
  localparam logic [13:0] REG_POST_ADDR_LO = 14'h1020;
  localparam logic [13:0] REG_POST_ADDR_HI = 14'h1024;
  localparam logic [13:0] REG_POST_KEY     = 14'h1028;
  localparam logic [13:0] REG_POST_LENGTH  = 14'h102C;
  localparam logic [13:0] REG_POST_QP      = 14'h1030;
  localparam logic [13:0] REG_POST         = 14'h1034;
  localparam logic [13:0] REG_BYTES        = 14'h1400;
  localparam logic [13:0] REG_BASE         = 14'h2000;

  localparam logic [31:0] ID_RESET = 32'hA2A0_0080;

  localparam logic [7:0] CODE_NONE      = 8'h00;
  localparam logic [7:0] CODE_READ_ONLY = 8'h05;
  localparam logic [7:0] CODE_UNMAPPED  = 8'h06;
  localparam logic [7:0] CODE_OFF       = 8'h07;
  localparam logic [7:0] CODE_ANY       = 8'hFF;

  localparam int PSTATE_OFF      = 0;
  localparam int PSTATE_WAIT_OK  = 1;
  localparam int PSTATE_SETTLE   = 2;
  localparam int PSTATE_RELEASE  = 3;
  localparam int PSTATE_ON       = 4;
  localparam int PSTATE_DRAIN    = 5;
  localparam int PSTATE_ISOLATE  = 6;
  localparam int PSTATE_WAIT_LOW = 7;

  localparam int QUIET_RESET = 16384;
  localparam int RECORDS     = 32768;
  localparam int MASTER_IDLE  = 0;
  localparam int MASTER_WAIT  = 1;
  localparam int MASTER_ACKED = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [31:0]  rsp_hdr = '0;
  logic [511:0] rsp_data = '0;
  wire          rsp_ready;
  wire          dma_valid;
  wire  [63:0]  dma_addr;
  wire  [511:0] dma_data;
  wire  [63:0]  dma_be;
  logic         dma_ready = 1'b0;
  wire          req_valid;
  wire  [127:0] req_desc;
  logic         req_ready = 1'b0;
  logic [7:0]   crd_count = '0;
  wire          cpl_valid;
  wire  [31:0]  cpl_data;
  logic         cpl_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [13:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire          reg_err;
  wire  [31:0]  reg_rdata;
  wire          pwr_req;
  logic         pwr_ok = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;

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

  // BENCH STATE
  string       test_name = "";
  int          seed = 1;
  real         period_ns = 1.1111;
  real         watchdog_ns = 0.0;
  int          error_count = 0;
  int          cycle = 0;
  int          tags = 128;
  bit          checks_on = 1'b0;
  bit          random_inputs = 1'b0;
  bit          teardown = 1'b0;
  bit          verbose = 1'b0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // ENGINE MODEL
  bit          peer_active [256];
  logic [63:0] peer_remote [256];
  int          peer_length [256];
  logic [31:0] peer_key [256];
  logic [15:0] peer_qp [256];
  logic [63:0] peer_base [256];
  int          peer_reads [256];
  int          peer_offered [256];
  int          peer_inflight [256];
  int          peer_dma_bytes [256];
  int          key_peer [logic [31:0]];
  int          active_count = 0;
  int          completion_count = 0;
  int          key_serial = 1;
  logic [31:0] base_staged = '0;
  int          cap_check = 16;
  int          cap_pending = -1;
  int          peer_count_model = 256;
  int          rotation_pointer = 0;
  bit          order_check = 1'b0;
  int          quiet_low = QUIET_RESET;
  int          quiet_run = 0;
  bit          after_engine_reset = 1'b1;
  bit          quiet_met = 1'b0;
  bit          quiet_check = 1'b1;
  bit          rsp_ready_previous = 1'b0;
  bit          expect_drained = 1'b0;
  bit          engine_held_off = 1'b0;   // the test knows the engine is isolated
  logic [31:0] post_field [6];
  logic [7:0]  code_model = CODE_NONE;

  // TAGS AND READS
  int          tag_uid [512];
  int          tag_freed_cycle [512];
  int          tags_busy = 0;
  int          record_count = 0;
  int          rec_tag [RECORDS];
  int          rec_peer [RECORDS];
  int          rec_length [RECORDS];
  int          rec_beats [RECORDS];
  int          rec_next [RECORDS];
  int          rec_ready [RECORDS];
  int          rec_epoch [RECORDS];
  bit          rec_accepted [RECORDS];
  bit          rec_stale [RECORDS];
  bit          rec_held [RECORDS];
  bit          rec_released [RECORDS];
  logic [63:0] rec_dest [RECORDS];
  int          response_list [$];

  // RESPONDER KNOBS
  int          latency_min = 150;
  int          latency_max = 250;
  int          response_window = 4;
  bit          response_hold = 1'b0;
  int          response_only_uid = -1;
  bit          stale_release = 1'b0;
  int          presented_uid = -1;
  logic [511:0] presented_data = '0;
  bit          last_beat_hold = 1'b0;
  int          bunch_target = 8;
  int          bunch_idle = 0;
  int          waiting_last [$];
  int          bunch_queue [$];

  // BUNCHED READ ENDS
  bit          full_rate_check = 1'b0;
  int          offered_cycles = 0;
  int          offered_accepts = 0;
  int          offer_first = -1;
  int          offer_last = -1;
  int          stall_count = 0;
  int          stall_start = -1;
  int          stall_tag = 0;
  int          bunch_size = 0;
  int          bunch_largest = 0;
  int          bunch_count = 0;
  int          bunch_first_cycle = 0;
  int          bunch_presented = 0;

  // HOST WRITES
  typedef struct packed {
    logic [63:0]  address;
    logic [511:0] data;
    logic [63:0]  enables;
    logic [8:0]   peer;
    logic [12:0]  length;
    logic         last;
  } host_write_t;

  host_write_t expected_writes [$];
  int          host_write_count = 0;
  int          beat_count = 0;
  int          dropped_count = 0;
  int          descriptor_count = 0;
  bit          record_times = 1'b0;
  int          write_cycles [$];
  int          accept_cycles [$];
  int          accept_total = 0;
  int          last_accept_tag = -1;
  int          last_accept_cycle = 0;
  int          ready_high_cycles = 0;
  int          previous_beat_cycle = 0;
  int          beat_run = 0;
  int          beat_run_longest = 0;
  int          adjacent_accepts = 0;

  // STREAM STATE
  bit           offer_pending = 1'b0;
  int           offer_uid = -1;
  logic [127:0] offer_desc = '0;
  bit           dma_pending = 1'b0;
  logic [639:0] dma_held = '0;
  bit           cpl_pending = 1'b0;
  logic [31:0]  cpl_held = '0;

  // READY GENERATORS (0 dma, 1 req, 2 cpl)
  int          ready_mode [3];
  int          ready_percent [3];
  int          ready_low [3];
  int          ready_high [3];
  int          ready_count [3];
  bit          ready_state [3];

  // CREDIT SOURCE
  int          credit_at [1024];
  int          credit_due = 0;
  int          credit_delay = 24;
  int          credit_burst = 255;
  bit          credit_per_beat = 1'b1;
  int          credit_epoch = 0;
  int          credit_returned = 0;
  int          credit_taken = 0;
  int          credit_refunded = 0;
  int          rst_high_cycles = 0;

  // RESET AND POWER MONITORS
  bit          rst_seen = 1'b0;
  bit          clamp_reported = 1'b0;
  int          clamp_edges = 0;
  bit          pwr_req_clk_previous = 1'b0;
  int          reg_reset_clk_edges = 0;
  bit          reg_reset_clamp = 1'b0;
  int          reg_reset_reg_edges = 0;
  bit          pwr_req_fall_due = 1'b1;
  bit          reg_rst_previous = 1'b0;
  bit          pwr_req_previous = 1'b0;
  bit          pwr_ok_low_seen = 1'b0;
  real         pwr_rise_ns = 100.0;
  real         pwr_fall_ns = 100.0;
  int          pwr_up_count = 0;

  // REGISTER MASTER
  int          master_state = MASTER_IDLE;
  bit          command_pending = 1'b0;
  bit          command_write = 1'b0;
  logic [13:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit          command_held = 1'b0;
  logic [7:0]  command_code = '0;
  logic [31:0] command_expected = '0;
  logic [31:0] command_mask = '0;
  bit          active_write = 1'b0;
  logic [31:0] active_data = '0;
  logic [13:0] active_address = '0;
  logic [7:0]  active_code = '0;
  logic [31:0] active_expected = '0;
  logic [31:0] active_mask = '0;
  bit          master_hold_in_reset = 1'b0;
  int          master_wait = 0;
  int          result_serial = 0;
  logic [31:0] result_data = '0;
  bit          result_error = 1'b0;
  int          result_cycles = 0;
  bit          result_aborted = 1'b0;
  bit          request_open = 1'b0;
  bit          request_write = 1'b0;
  bit          ack_previous = 1'b0;

  // CLOCK EDGES
  real         clk_edge_ns = 0.0;
  real         clk_next_edge_ns = 0.0;
  real         reg_clk_edge_ns = 0.0;
  real         reg_clk_next_edge_ns = 0.0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk_edge_ns = $realtime;
      clk_next_edge_ns = $realtime + period_ns / 2.0;
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.7;
    forever begin
      reg_clk_edge_ns = $realtime;
      reg_clk_next_edge_ns = $realtime + 2.5;
      #2.5 reg_clk = ~reg_clk;
    end
  end

  // Resets are driven clear of every clock edge. One that fell in the time step of a clk edge
  // would reach the monitor before the clamps it closes had settled, so the monitor would judge
  // the outputs from before the edge against the reset from after it.
  function automatic bit near_clock_edge();
    real now;
    now = $realtime;
    return now - clk_edge_ns < 0.02 || clk_next_edge_ns - now < 0.02 || now - reg_clk_edge_ns < 0.02 ||
           reg_clk_next_edge_ns - now < 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_clock_edge()) #0.05;
  endtask

  // FAILURES
  function automatic void fail(input string why);
    error_count++;
    $display("BENCH FAIL %s (%0.3f ns, clk cycle %0d)", why, $realtime, cycle);
    $error("%s", why);
    if (error_count >= 8) $finish;
  endfunction

  initial begin : watchdog
    forever begin
      #1000.0;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s ran past %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    end
  end

  // RANDOM NUMBERS
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [511:0] beat_pattern(input int uid, input int beat);
    logic [63:0]  mix;
    logic [511:0] pattern;
    mix = ({32'(uid), 32'(beat)} + 64'h9E37_79B9_7F4A_7C15) * 64'hBF58_476D_1CE4_E5B9;
    for (int word = 0; word < 8; word++) begin
      mix ^= mix << 13;
      mix ^= mix >> 7;
      mix ^= mix << 17;
      pattern[64*word +: 64] = mix;
    end
    return pattern;
  endfunction

  // HELPERS
  function automatic int reads_of(input int length);
    return (length + 4095) / 4096;
  endfunction

  function automatic int read_length(input int length, input int index);
    int left;
    left = length - 4096 * index;
    return (left > 4096) ? 4096 : left;
  endfunction

  function automatic logic [63:0] last_enables(input int length);
    if (length % 64 == 0) return '1;
    return (64'd1 << (length % 64)) - 64'd1;
  endfunction

  function automatic logic [13:0] bytes_address(input int peer);
    return REG_BYTES + 14'(4 * peer);
  endfunction

  function automatic logic [13:0] base_address(input int peer, input bit high);
    return REG_BASE + 14'(8 * peer) + (high ? 14'd4 : 14'd0);
  endfunction

  function automatic bit engine_outputs_zero();
    return !rsp_ready && !dma_valid && dma_addr == '0 && dma_data == '0 && dma_be == '0 &&
           !req_valid && req_desc == '0 && !cpl_valid && cpl_data == '0;
  endfunction

  function automatic string bench_state();
    return $sformatf("%0d peers active, %0d descriptors, %0d reads in flight, %0d beats unplaced, %0d credits, rsp_ready %0b req_valid %0b cpl_valid %0b",
                     active_count, descriptor_count, tags_busy, expected_writes.size(), credit_tally(), rsp_ready, req_valid,
                     cpl_valid);
  endfunction

  function automatic int credit_tally();
    return credit_returned - credit_taken + credit_refunded;
  endfunction

  function automatic int new_record(input int tag);
    int uid;
    if (record_count >= RECORDS) begin
      fail("bench: read record table full");
      return 0;
    end
    uid = record_count;
    record_count++;
    rec_tag[uid] = tag;
    rec_peer[uid] = -1;
    rec_length[uid] = 64;
    rec_beats[uid] = 1;
    rec_next[uid] = 0;
    rec_ready[uid] = cycle;
    rec_epoch[uid] = credit_epoch;
    rec_accepted[uid] = 1'b0;
    rec_stale[uid] = 1'b0;
    rec_held[uid] = 1'b0;
    rec_released[uid] = 1'b0;
    rec_dest[uid] = '0;
    return uid;
  endfunction

  function automatic void remove_response(input int uid);
    for (int i = 0; i < response_list.size(); i++) begin
      if (response_list[i] == uid) begin
        response_list.delete(i);
        return;
      end
    end
  endfunction

  // A stale beat on a free tag is offered only while no claim can take that tag: no peer is
  // posted, the quiet time still holds claims, or the test has ruled claims out. A claim of the
  // same tag in that cycle would make the beat legal and the bench could not tell.
  function automatic bit response_allowed(input int uid);
    int tag;
    if (response_hold || rec_held[uid] || rec_ready[uid] > cycle) return 1'b0;
    if (last_beat_hold && !rec_stale[uid] && !rec_released[uid] && rec_next[uid] >= rec_beats[uid] - 1) return 1'b0;
    if (response_only_uid >= 0 && uid != response_only_uid) return 1'b0;
    tag = rec_tag[uid];
    if (!rec_stale[uid]) return 1'b1;
    if (tag < tags && tag_uid[tag] >= 0) return 1'b0;
    if (tag >= tags) return 1'b1;
    return stale_release || active_count == 0 || (after_engine_reset && !quiet_met && quiet_run + 64 < quiet_low);
  endfunction

  // ENGINE LOSS
  // Called when the engine state is gone: at rst_n, and when pwr_req falls after isolation.
  task automatic engine_lost(input bit refund);
    int uid;
    expected_writes.delete();
    waiting_last.delete();
    bunch_queue.delete();
    for (int tag = 0; tag < 512; tag++) begin
      uid = tag_uid[tag];
      if (uid >= 0) begin
        if (rec_accepted[uid]) rec_stale[uid] = 1'b1;
        else if (refund) credit_refunded += rec_beats[uid];
        tag_uid[tag] = -1;
      end
    end
    tags_busy = 0;
    offer_pending = 1'b0;
    dma_pending = 1'b0;
    cpl_pending = 1'b0;
    for (int peer = 0; peer < 256; peer++) begin
      peer_active[peer] = 1'b0;
      peer_inflight[peer] = 0;
      peer_offered[peer] = 0;
      peer_dma_bytes[peer] = 0;
    end
    key_peer.delete();
    active_count = 0;
    cap_check = 16;
    cap_pending = -1;
    peer_count_model = 256;
    rotation_pointer = 0;
    quiet_low = QUIET_RESET;
    after_engine_reset = 1'b1;
    quiet_met = 1'b0;
    quiet_run = 0;
    for (int field = 0; field < 6; field++) post_field[field] = '0;
  endtask

  // READY PATTERNS
  task automatic set_ready(input int stream, input int mode, input int percent = 100, input int low = 0,
                           input int high = 0);
    ready_mode[stream] = mode;
    ready_percent[stream] = percent;
    ready_low[stream] = low;
    ready_high[stream] = high;
    ready_count[stream] = 0;
    ready_state[stream] = 1'b0;
  endtask

  function automatic bit next_ready(input int stream);
    case (ready_mode[stream])
      0: return 1'b1;
      1: return 1'b0;
      2: return int'(random32() % 100) < ready_percent[stream];
      3: begin
        if (ready_count[stream] <= 0) begin
          ready_state[stream] = !ready_state[stream];
          ready_count[stream] = ready_state[stream] ? random_range(ready_high[stream] / 2, ready_high[stream])
                                                    : random_range(ready_low[stream] / 2, ready_low[stream]);
        end
        ready_count[stream]--;
        return ready_state[stream];
      end
      default: return (cycle % 10) != 9;
    endcase
  endfunction

  // POWER REGULATOR
  // pwr_ok follows pwr_req after pwr_rise_ns or pwr_fall_ns, away from both clock edges.
  initial begin : regulator
    real waited;
    waited = 0.0;
    #0.37;
    forever begin
      #1.0;
      if (random_inputs) begin
        if (random32() % 16 == 0) pwr_ok = random32() % 2;
        waited = 0.0;
      end else if (pwr_req !== pwr_ok) begin
        waited += 1.0;
        if (waited >= (pwr_req ? pwr_rise_ns : pwr_fall_ns)) begin
          pwr_ok = pwr_req;
          waited = 0.0;
        end
      end else begin
        waited = 0.0;
      end
    end
  end

  // CLK PORT MONITOR
  always @(posedge clk) begin : port_monitor
    bit           rsp_fire;
    bit           dma_fire;
    bit           req_fire;
    bit           cpl_fire;
    bit           clamp_expected;
    int           tag;
    int           uid;
    int           peer;
    int           index;
    int           length;
    int           beats;
    int           expected_peer;
    int           candidates [$];
    logic [57:0]  expected_address;
    logic [31:0]  key;
    host_write_t  entry;

    cycle++;
    rsp_fire = rsp_valid && rsp_ready;
    dma_fire = dma_valid && dma_ready;
    req_fire = req_valid && req_ready;
    cpl_fire = cpl_valid && cpl_ready;

    if (!reg_rst_n) begin
      reg_reset_clk_edges++;
      if (reg_reset_clk_edges > 4) reg_reset_clamp = 1'b1;
    end else begin
      reg_reset_clk_edges = 0;
    end
    if (!pwr_req) reg_reset_clamp = 1'b0;

    if (checks_on) begin
      // ENGINE RESET AND ISOLATION
      if (!rst_n) begin
        if (!rst_seen) begin
          engine_lost(1'b0);
          credit_epoch++;
          credit_returned = 0;
          credit_taken = 0;
          credit_refunded = 0;
          credit_due = 0;
          for (int slot = 0; slot < 1024; slot++) credit_at[slot] = 0;
          base_staged = '0;
        end
        rst_seen = 1'b1;
      end else begin
        rst_seen = 1'b0;
      end

      if (pwr_req_clk_previous && !pwr_req) begin
        if (expect_drained) begin
          if (expected_writes.size() != 0) fail($sformatf("power-down finished with %0d beats not placed", expected_writes.size()));
          if (tags_busy != 0) fail($sformatf("power-down finished with %0d reads in flight", tags_busy));
          if (offer_pending) fail("power-down finished with a descriptor waiting at req");
          expect_drained = 1'b0;
        end
        engine_lost(1'b1);
      end

      // CLAMPS
      clamp_expected = !rst_n || !pwr_req || !pwr_ok || reg_reset_clamp || engine_held_off;
      if (!clamp_expected || engine_outputs_zero()) begin
        if (clamp_reported && verbose) $display("%0.1f ns: engine outputs 0 after %0d edges", $realtime, clamp_edges);
        clamp_reported = 1'b0;
        clamp_edges = 0;
      end else if (clamp_reported) begin
        clamp_edges++;
      end else begin
        clamp_edges = 1;
        clamp_reported = 1'b1;
        fail($sformatf("engine output not 0 while clamped or in reset (rst_n %0b pwr_req %0b pwr_ok %0b reg_rst_n %0b): rsp_ready %0b dma_valid %0b dma_addr %h dma_be %h dma_data %0s req_valid %0b req_desc %h cpl_valid %0b cpl_data %h",
                       rst_n, pwr_req, pwr_ok, reg_rst_n, rsp_ready, dma_valid, dma_addr, dma_be,
                       (dma_data == '0) ? "0" : "not 0", req_valid, req_desc, cpl_valid, cpl_data));
      end
      if (scan_out != '0) fail($sformatf("scan_out %h in functional use", scan_out));

      // COMPLETIONS
      if (cpl_valid) begin
        if (!cpl_pending) begin
          peer = cpl_data[31:24];
          if (!peer_active[peer]) fail($sformatf("completion of peer %0d, which has no post outstanding", peer));
          else if (cpl_data[23:0] != 24'(peer_length[peer]))
            fail($sformatf("completion of peer %0d says %0d bytes, posted %0d", peer, cpl_data[23:0], peer_length[peer]));
          else if (peer_dma_bytes[peer] != peer_length[peer])
            fail($sformatf("completion of peer %0d ahead of its data: %0d of %0d bytes accepted by the DMA engine",
                           peer, peer_dma_bytes[peer], peer_length[peer]));
          cpl_held = cpl_data;
          cpl_pending = 1'b1;
        end else if (cpl_data != cpl_held) begin
          fail("cpl_data changed while cpl_valid waited");
        end
        if (cpl_fire) begin
          peer = cpl_held[31:24];
          if (peer_active[peer]) begin
            peer_active[peer] = 1'b0;
            active_count--;
          end
          completion_count++;
          cpl_pending = 1'b0;
        end
      end else if (cpl_pending) begin
        if (!teardown) fail("cpl_valid fell before the completion was accepted");
        cpl_pending = 1'b0;
      end

      // HOST WRITES
      if (dma_valid) begin
        if (dma_pending && {dma_addr, dma_data, dma_be} != dma_held) fail("dma fields changed while dma_valid waited");
        dma_held = {dma_addr, dma_data, dma_be};
        dma_pending = !dma_ready;
        if (dma_fire) begin
          if (expected_writes.size() == 0) begin
            fail($sformatf("host write to %h with no beat outstanding", dma_addr));
          end else begin
            entry = expected_writes.pop_front();
            if (dma_addr != entry.address)
              fail($sformatf("host write to %h, expected %h (peer %0d)", dma_addr, entry.address, entry.peer));
            else if (dma_be != entry.enables)
              fail($sformatf("host write to %h with dma_be %h, expected %h", dma_addr, dma_be, entry.enables));
            else if (dma_data != entry.data)
              fail($sformatf("host write to %h with wrong data", dma_addr));
            if (entry.last) peer_dma_bytes[entry.peer] += entry.length;
          end
          host_write_count++;
          if (record_times) write_cycles.push_back(cycle);
        end
      end else if (dma_pending) begin
        if (!teardown) fail("dma_valid fell before the host write was accepted");
        dma_pending = 1'b0;
      end

      // RESPONSES
      if (rsp_fire) begin
        tag = rsp_hdr[8:0];
        uid = presented_uid;
        beat_count++;
        beat_run = (cycle == previous_beat_cycle + 1) ? beat_run + 1 : 1;
        if (beat_run > beat_run_longest) beat_run_longest = beat_run;
        previous_beat_cycle = cycle;
        if (uid < 0) begin
          fail("bench: beat accepted that the responder did not offer");
        end else if (tag < tags && tag_uid[tag] == uid && !rec_stale[uid]) begin
          peer = rec_peer[uid];
          index = rec_next[uid];
          entry.address = rec_dest[uid] + 64'(64 * index);
          entry.data = rsp_data;
          entry.peer = 9'(peer);
          entry.length = 13'(rec_length[uid]);
          entry.last = (index == rec_beats[uid] - 1);
          entry.enables = entry.last ? last_enables(rec_length[uid]) : '1;
          expected_writes.push_back(entry);
          if (entry.last) begin
            tag_uid[tag] = -1;
            tag_freed_cycle[tag] = cycle;
            tags_busy--;
            peer_inflight[peer]--;
          end
        end else begin
          if (tag < tags && tag_uid[tag] >= 0) fail($sformatf("bench: stale beat offered on tag %0d in use", tag));
          dropped_count++;
        end
        if (uid >= 0) begin
          if (credit_per_beat && rec_epoch[uid] == credit_epoch) credit_at[(cycle + credit_delay) % 1024]++;
          rec_next[uid]++;
          if (rec_next[uid] >= rec_beats[uid]) remove_response(uid);
          else if (last_beat_hold && !rec_stale[uid] && rec_next[uid] == rec_beats[uid] - 1) waiting_last.push_back(uid);
        end
        presented_uid = -1;
      end

      // FULL RATE
      // A stretch of rsp_ready low is printed when it ends, and the first one of a measurement fails.
      if (full_rate_check) begin
        if (rsp_valid) begin
          offered_cycles++;
          if (offer_first < 0) offer_first = cycle;
          offer_last = cycle;
        end
        if (rsp_fire) offered_accepts++;
        if (rsp_valid && !rsp_ready && dma_ready && cpl_ready) begin
          if (stall_start < 0) begin
            stall_start = cycle;
            stall_tag = rsp_hdr[8:0];
            if (stall_count == 0)
              fail($sformatf("rsp_ready low at cycle %0d with a beat of tag %0d offered, edge e+%0d after the first of %0d read ends, dma_ready and cpl_ready high",
                             cycle, stall_tag, cycle - bunch_first_cycle, bunch_size));
          end
          stall_count++;
        end else if (stall_start >= 0) begin
          $display("bunched_ends: rsp_ready low from cycle %0d to %0d (edges e+%0d to e+%0d after the first of %0d read ends) with tag %0d offered",
                   stall_start, cycle - 1, stall_start - bunch_first_cycle, cycle - 1 - bunch_first_cycle, bunch_size, stall_tag);
          stall_start = -1;
        end
      end

      // DESCRIPTORS
      if (req_valid) begin
        if (!offer_pending) begin
          tag = req_desc[127:119];
          length = req_desc[118:106];
          key = req_desc[89:58];
          peer = key_peer.exists(key) ? key_peer[key] : -1;
          if (tag >= tags) fail($sformatf("descriptor with tag %0d outside the window", tag));
          else if (tag_uid[tag] >= 0) fail($sformatf("descriptor with tag %0d, which is in use", tag));
          if (peer < 0 || !peer_active[peer]) begin
            fail($sformatf("descriptor with key %h of no active peer", key));
          end else begin
            index = peer_offered[peer];
            expected_address = peer_remote[peer][63:6] + 58'(64 * index);
            if (index >= peer_reads[peer])
              fail($sformatf("peer %0d: read %0d offered, its length needs %0d", peer, index, peer_reads[peer]));
            else if (req_desc[57:0] != expected_address)
              fail($sformatf("peer %0d read %0d: address %h, expected %h", peer, index, req_desc[57:0], expected_address));
            else if (length != read_length(peer_length[peer], index))
              fail($sformatf("peer %0d read %0d: length %0d, expected %0d", peer, index, length,
                             read_length(peer_length[peer], index)));
            else if (key != peer_key[peer])
              fail($sformatf("peer %0d: key %h of an earlier post", peer, key));
            else if (req_desc[105:90] != peer_qp[peer])
              fail($sformatf("peer %0d: queue pair %h, expected %h", peer, req_desc[105:90], peer_qp[peer]));
            if (order_check) begin
              expected_peer = -1;
              for (int step = 0; step < 256; step++) begin
                int candidate;
                candidate = (rotation_pointer + step) % 256;
                if (expected_peer < 0 && peer_active[candidate] && peer_offered[candidate] < peer_reads[candidate] &&
                    candidate < peer_count_model && peer_inflight[candidate] < cap_check)
                  expected_peer = candidate;
              end
              if (peer != expected_peer)
                fail($sformatf("scheduler handed over peer %0d, expected peer %0d (pointer %0d)", peer,
                               expected_peer, rotation_pointer));
            end
            rotation_pointer = (peer + 1) % 256;
            peer_offered[peer]++;
            peer_inflight[peer]++;
            if (peer_inflight[peer] > cap_check)
              fail($sformatf("peer %0d has %0d reads in flight, cap %0d", peer, peer_inflight[peer], cap_check));
            beats = (length + 63) / 64;
            if (credit_tally() - beats < 0)
              fail($sformatf("read of %0d beats issued with %0d credits", beats, credit_tally()));
            credit_taken += beats;
            if (after_engine_reset) begin
              if (verbose) $display("%0.1f ns: first claim after an engine reset, %0d quiet cycles, met %0b", $realtime, quiet_run, quiet_met);
              if (quiet_check && !quiet_met && quiet_run < quiet_low - 2)
                fail($sformatf("first claim after an engine reset after %0d quiet cycles, QUIET_TIME %0d", quiet_run,
                               quiet_low));
              after_engine_reset = 1'b0;
            end
            uid = new_record(tag);
            rec_peer[uid] = peer;
            rec_length[uid] = length;
            rec_beats[uid] = beats;
            rec_dest[uid] = peer_base[peer] + 64'(4096 * index);
            if (tag < tags) begin
              tag_uid[tag] = uid;
              tags_busy++;
            end
            offer_uid = uid;
            offer_pending = 1'b1;
            offer_desc = req_desc;
            descriptor_count++;
          end
        end else if (req_desc != offer_desc) begin
          fail("req_desc changed while req_valid waited");
        end
        if (req_fire && offer_pending) begin
          uid = offer_uid;
          rec_accepted[uid] = 1'b1;
          rec_ready[uid] = cycle + random_range(latency_min, latency_max);
          response_list.push_back(uid);
          if (last_beat_hold && rec_beats[uid] == 1) waiting_last.push_back(uid);
          offer_pending = 1'b0;
          if (cycle == last_accept_cycle + 1) adjacent_accepts++;
          accept_total++;
          last_accept_tag = rec_tag[uid];
          last_accept_cycle = cycle;
          if (record_times) accept_cycles.push_back(cycle);
        end
      end else if (offer_pending) begin
        if (!teardown) fail("req_valid fell before the descriptor was accepted");
      end

      // CAP LOWERED
      if (cap_pending >= 0) begin
        bit settled;
        settled = 1'b1;
        for (int candidate = 0; candidate < 256; candidate++)
          if (peer_inflight[candidate] > cap_pending) settled = 1'b0;
        if (settled) begin
          cap_check = cap_pending;
          cap_pending = -1;
        end
      end

      if (dma_ready) ready_high_cycles++;

      // QUIET RUN
      if (verbose && rsp_ready != rsp_ready_previous) $display("%0.1f ns: rsp_ready %0b", $realtime, rsp_ready);
      rsp_ready_previous = rsp_ready;
      if (rsp_ready && !rsp_fire) quiet_run++;
      else quiet_run = 0;
      if (quiet_run >= quiet_low - 2) quiet_met = 1'b1;

      // CREDITS RETURNED
      if (rst_n) credit_returned += crd_count;
      if (credit_tally() > 65535) fail("bench: credit pool above 65535");
    end

    pwr_req_clk_previous = pwr_req;

    // NEXT INPUTS
    if (rst_n) rst_high_cycles++;
    else rst_high_cycles = 0;
    credit_due += credit_at[cycle % 1024];
    credit_at[cycle % 1024] = 0;

    if (presented_uid >= 0 && !response_allowed(presented_uid)) presented_uid = -1;

    // Held last beats leave as one bunch once enough reads wait on theirs, or once nothing else has been offered
    // for 32 cycles, so that the last reads of a pull are not held for good.
    if (last_beat_hold && bunch_queue.size() == 0 && waiting_last.size() > 0 &&
        (waiting_last.size() >= bunch_target || bunch_idle >= 32)) begin
      bunch_size = waiting_last.size();
      if (bunch_size > bunch_largest) bunch_largest = bunch_size;
      bunch_count++;
      bunch_presented = 0;
      foreach (waiting_last[i]) begin
        rec_released[waiting_last[i]] = 1'b1;
        bunch_queue.push_back(waiting_last[i]);
      end
      waiting_last.delete();
    end

    if (presented_uid < 0 && !response_hold && bunch_queue.size() > 0) begin
      presented_uid = bunch_queue.pop_front();
      if (bunch_presented == 0) bunch_first_cycle = cycle + 1;
      bunch_presented++;
      presented_data = beat_pattern(presented_uid, rec_next[presented_uid]);
    end
    if (presented_uid < 0 && !response_hold) begin
      if (response_only_uid >= 0) begin
        if (rec_next[response_only_uid] < rec_beats[response_only_uid] && response_allowed(response_only_uid))
          presented_uid = response_only_uid;
      end else begin
        candidates.delete();
        foreach (response_list[i]) begin
          if (candidates.size() < response_window && response_allowed(response_list[i]))
            candidates.push_back(response_list[i]);
        end
        if (candidates.size() > 0) presented_uid = candidates[random32() % candidates.size()];
      end
      if (presented_uid >= 0) presented_data = beat_pattern(presented_uid, rec_next[presented_uid]);
    end
    bunch_idle = (presented_uid < 0) ? bunch_idle + 1 : 0;
  end

  // CLK PORT DRIVE
  // Inputs change at the falling edge, clear of the sampling edge in RTL and netlists alike.
  always @(negedge clk) begin : port_drive
    int grant;
    if (random_inputs) begin
      rsp_valid = random32() % 2;
      rsp_hdr = random32();
      rsp_data = {16{random32()}};
      dma_ready = random32() % 2;
      req_ready = random32() % 2;
      cpl_ready = random32() % 2;
      crd_count = random32();
    end else begin
      rsp_valid = presented_uid >= 0;
      rsp_hdr = (presented_uid >= 0) ? {23'd0, 9'(rec_tag[presented_uid])} : 32'd0;
      rsp_data = (presented_uid >= 0) ? presented_data : '0;
      dma_ready = next_ready(0);
      req_ready = next_ready(1);
      cpl_ready = next_ready(2);
      grant = 0;
      if (rst_n && rst_high_cycles > 16) grant = (credit_due > credit_burst) ? credit_burst : credit_due;
      crd_count = 8'(grant);
      credit_due -= grant;
    end
    scan_in = 18'(random32());
  end

  // REGISTER MASTER
  function automatic void load_command();
    active_write = command_write;
    active_address = command_address;
    active_data = command_data;
    active_code = command_code;
    active_expected = command_expected;
    active_mask = command_mask;
    command_pending = 1'b0;
    master_wait = 0;
  endfunction

  always @(negedge reg_clk) begin : register_master
    if (random_inputs) begin
      reg_req = random32() % 2;
      reg_wr = random32() % 2;
      reg_addr = 14'(random32());
      reg_wdata = random32();
      master_state = MASTER_IDLE;
    end else begin
      case (master_state)
        MASTER_WAIT: begin
          if (!reg_rst_n && !master_hold_in_reset) begin
            reg_req = 1'b0;
            result_aborted = 1'b1;
            result_error = 1'b1;
            result_data = '0;
            result_cycles = master_wait;
            if (active_code != CODE_ANY) reg_judge();
            result_serial++;
            master_state = MASTER_IDLE;
          end else begin
            if (!reg_rst_n) master_wait = 0;
            else master_wait++;
            if (reg_rst_n && reg_ack) begin
              result_data = reg_rdata;
              result_error = reg_err;
              result_cycles = master_wait;
              result_aborted = 1'b0;
              reg_judge();
              result_serial++;
              master_state = MASTER_ACKED;
            end else if (master_wait > 100) begin
              fail($sformatf("no reg_ack %0d reg_clk cycles after a request to %h", master_wait, reg_addr));
              reg_req = 1'b0;
              result_aborted = 1'b1;
              result_error = 1'b1;
              result_data = '0;
              result_cycles = master_wait;
              result_serial++;
              master_state = MASTER_IDLE;
            end
          end
        end
        MASTER_ACKED: begin
          if (command_pending && command_held) begin
            reg_wr = command_write;
            reg_addr = command_address;
            reg_wdata = command_data;
            load_command();
            master_state = MASTER_WAIT;
          end else begin
            reg_req = 1'b0;
            master_state = MASTER_IDLE;
          end
        end
        default: begin
          if (command_pending) begin
            reg_req = 1'b1;
            reg_wr = command_write;
            reg_addr = command_address;
            reg_wdata = command_data;
            load_command();
            master_state = MASTER_WAIT;
          end else begin
            reg_req = 1'b0;
          end
        end
      endcase
    end
  end

  // REGISTER AND POWER MONITOR
  always @(posedge reg_clk) begin : register_monitor
    if (checks_on) begin
      if (!reg_rst_n) begin
        if (reg_ack || reg_err || reg_rdata != '0)
          fail($sformatf("register port output not 0 during reg_rst_n: reg_ack %0b reg_err %0b reg_rdata %h", reg_ack, reg_err,
                         reg_rdata));
        request_open = 1'b0;
      end else begin
        if (reg_ack) begin
          if (!request_open) fail("reg_ack with no request in progress");
          if (ack_previous) fail("reg_ack high for two cycles");
          if (reg_err && reg_rdata != '0) fail("reg_rdata not 0 on a failed access");
          if (request_write && reg_rdata != '0) fail("reg_rdata not 0 on a write");
          request_open = 1'b0;
        end else if (reg_req && !request_open) begin
          request_open = 1'b1;
          request_write = reg_wr;
        end
      end
      ack_previous = reg_ack;
    end

    // pwr_req must fall within 16 cycles of reg_rst_n falling, and the bench starts in reset
    if (!reg_rst_n && reg_rst_previous) begin
      reg_reset_reg_edges = 0;
      pwr_req_fall_due = 1'b1;
    end
    reg_reset_reg_edges++;
    if (!pwr_req) pwr_req_fall_due = 1'b0;
    if (checks_on && pwr_req_fall_due && reg_reset_reg_edges > 16) begin
      fail($sformatf("pwr_req still high %0d reg_clk cycles after reg_rst_n fell", reg_reset_reg_edges));
      pwr_req_fall_due = 1'b0;
    end
    reg_rst_previous = reg_rst_n;

    if (pwr_req && !pwr_req_previous) begin
      if (checks_on && !pwr_ok_low_seen) fail("pwr_req rose before pwr_ok was seen low since the last power-down or reg_rst_n");
      pwr_up_count++;
    end
    if (!pwr_req && pwr_req_previous) pwr_ok_low_seen = 1'b0;
    if (!reg_rst_n) pwr_ok_low_seen = 1'b0;
    else if (!pwr_ok) pwr_ok_low_seen = 1'b1;
    pwr_req_previous = pwr_req;
  end

  // REGISTER ACCESS
  // The master checks each access as it completes, so that a call costs little code. A code of
  // CODE_ANY leaves the outcome to the caller.
  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data, input logic [7:0] code,
                            input logic [31:0] expected, input logic [31:0] mask, input bit held);
    int serial;
    while (command_pending) @(command_pending);
    serial = result_serial;
    command_write = write;
    command_address = address;
    command_data = data;
    command_code = code;
    command_expected = expected;
    command_mask = mask;
    command_held = held;
    command_pending = 1'b1;
    while (result_serial == serial) @(result_serial);
  endtask

  task automatic reg_issue(input bit write, input logic [13:0] address, input logic [31:0] data);
    while (command_pending) @(command_pending);
    command_write = write;
    command_address = address;
    command_data = data;
    command_code = CODE_ANY;
    command_held = 1'b0;
    command_pending = 1'b1;
  endtask

  task automatic reg_result(input int serial, output logic [31:0] data, output bit error, output int cycles);
    while (result_serial == serial) @(result_serial);
    data = result_data;
    error = result_error;
    cycles = result_cycles;
  endtask

  task automatic reg_raw(input bit write, input logic [13:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error, output int cycles, input bit held = 1'b0);
    reg_access(write, address, data, CODE_ANY, '0, '0, held);
    read_data = result_data;
    error = result_error;
    cycles = result_cycles;
  endtask

  task automatic reg_expect(input bit write, input logic [13:0] address, input logic [31:0] data, input logic [7:0] code,
                            input logic [31:0] expected = '0, input logic [31:0] mask = '0, input bit held = 1'b0);
    reg_access(write, address, data, code, expected, mask, held);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data, input bit held = 1'b0);
    reg_access(1'b1, address, data, CODE_NONE, '0, '0, held);
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, CODE_NONE, '0, '0, 1'b0);
    data = result_data;
  endtask

  task automatic reg_check(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    reg_access(1'b0, address, '0, CODE_NONE, expected, mask, 1'b0);
  endtask

  // An access whose outcome is known: code 0 checks the read data under mask, any other code
  // checks the error, a zero reg_rdata and the 4-cycle acknowledge. A STATUS read always
  // checks the code left by the access before it.
  function automatic void reg_judge();
    if (verbose)
      $display("%0.1f ns: %s %h %h -> %h error %0b after %0d cycles, expected code %h", $realtime,
               active_write ? "write" : "read ", active_address, active_data, result_data, result_error, result_cycles,
               active_code);
    if (result_aborted) begin
      fail($sformatf("register access to %h aborted", active_address));
      return;
    end
    if (result_cycles > 64) fail($sformatf("reg_ack %0d cycles after the start of an access to %h", result_cycles, active_address));
    if (active_code == CODE_ANY) return;
    if (active_code == CODE_NONE) begin
      if (result_error) fail($sformatf("%0s %h failed, expected to succeed", active_write ? "write" : "read", active_address));
      if (!active_write && active_address == REG_STATUS && result_data[7:0] != code_model)
        fail($sformatf("STATUS.CODE %h, expected %h", result_data[7:0], code_model));
      if (!active_write && (result_data & active_mask) != (active_expected & active_mask))
        fail($sformatf("read %h returned %h, expected %h under mask %h", active_address, result_data, active_expected,
                       active_mask));
      code_model = CODE_NONE;
    end else begin
      if (!result_error) fail($sformatf("%0s %h succeeded, expected code %h", active_write ? "write" : "read", active_address,
                                        active_code));
      if (result_data != '0) fail($sformatf("failed access to %h returned data %h", active_address, result_data));
      if (result_cycles > 4) fail($sformatf("failed access to %h acknowledged after %0d cycles", active_address, result_cycles));
      code_model = active_code;
    end
  endfunction

  // SEQUENCES
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_power_state(input int state, input real timeout_ns);
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[10:8] == 3'(state)) return;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("power state %0d not reached in %0.0f ns (at %0d)", state, timeout_ns, status[10:8]));
        return;
      end
      wait_reg(4);
    end
  endtask

  task automatic wait_clk_up();
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[11]) return;
      if ($realtime - start > 2000.0) begin
        fail("STATUS.CLK_UP not set 2 us after rst_n rose");
        return;
      end
    end
  endtask

  task automatic set_quiet(input int quiet);
    if (quiet < quiet_low) quiet_low = quiet;
    reg_write(REG_QUIET_TIME, 32'(quiet));
  endtask

  task automatic set_cap(input int cap);
    if (cap >= cap_check) begin
      cap_check = cap;
      cap_pending = -1;
    end
    reg_write(REG_INFLIGHT_CAP, 32'(cap));
    if (cap < cap_check) cap_pending = cap;
  endtask

  task automatic set_rotation(input int peer);
    reg_write(REG_ROTATION, 32'(peer));
    rotation_pointer = peer;
  endtask

  // The model takes a raised count before the write, because hand-overs can start before its acknowledge.
  task automatic set_peer_count(input int count);
    if (count > peer_count_model) peer_count_model = count;
    reg_write(REG_PEER_COUNT, 32'(count));
    peer_count_model = count;
  endtask

  task automatic grant_credits(input int count);
    credit_due += count;
  endtask

  function automatic bit credits_settled();
    if (credit_due != 0) return 1'b0;
    for (int slot = 0; slot < 1024; slot++) if (credit_at[slot] != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_credits_settled();
    while (!credits_settled()) @(posedge clk);
    wait_clk(4);
  endtask

  task automatic check_credits();
    logic [31:0] value;
    wait_credits_settled();
    reg_read(REG_CREDITS, value);
    if (value != 32'(credit_tally()))
      fail($sformatf("CREDITS %0d, bench tally %0d", value, credit_tally()));
  endtask

  task automatic start_bench();
    for (int tag = 0; tag < 512; tag++) begin
      tag_uid[tag] = -1;
      tag_freed_cycle[tag] = 0;
    end
    for (int slot = 0; slot < 1024; slot++) credit_at[slot] = 0;
    for (int stream = 0; stream < 3; stream++) set_ready(stream, 0);
    for (int peer = 0; peer < 256; peer++) begin
      peer_base[peer] = '0;
    end
    engine_lost(1'b0);
  endtask

  // Checks start once the first reset has acted, 12 ns into it, so no output is judged from its random start.
  task automatic bring_up();
    logic [31:0] id;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #12.0;
    checks_on = 1'b1;
    #(28.0 + 0.1 * random_range(0, 50));
    clear_of_edges();
    reg_rst_n = 1'b1;
    #(0.1 * random_range(0, 30));
    clear_of_edges();
    rst_n = 1'b1;
    wait_reg(4);
    reg_read(REG_ID, id);
    tags = id[15:0];
    if (id[31:16] != 16'hA2A0 || (tags != 128 && tags != 256 && tags != 384)) begin
      fail($sformatf("ID %h", id));
      tags = 128;
    end
    wait_clk_up();
  endtask

  // Random stimulus on every input with both resets high, before the first reset.
  task automatic random_start();
    checks_on = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    random_inputs = 1'b1;
    #(150.0 + 0.37 * random_range(0, 300));
    random_inputs = 1'b0;
    command_pending = 1'b0;
    master_state = MASTER_IDLE;
    wait_reg(2);
    request_open = 1'b0;
    ack_previous = 1'b0;
  endtask

  task automatic power_up(input int quiet, input bit settle = 1'b1);
    if (settle) reg_write(REG_PWR_SETTLE, 32'd8);
    reg_write(REG_PWR_CTRL, 32'd1);
    wait_power_state(PSTATE_ON, 5.0 * (pwr_rise_ns + pwr_fall_ns) + 4000.0);
    teardown = 1'b0;
    if (quiet > 0) set_quiet(quiet);
  endtask

  task automatic write_base(input int peer, input logic [63:0] base, input bit held = 1'b0);
    reg_write(base_address(peer, 1'b0), base[31:0], held);
    base_staged = {base[31:6], 6'd0};
    reg_write(base_address(peer, 1'b1), base[63:32], held);
    peer_base[peer] = {base[63:32], base_staged};
  endtask

  task automatic write_post_field(input int field, input logic [31:0] value, input bit held = 1'b0);
    if (post_field[field] == value) return;
    reg_write(REG_POST_ADDR_LO + 14'(4 * field), value, held);
    post_field[field] = value;
  endtask

  // The model takes the post before the POST write, because descriptors can leave before its acknowledge.
  task automatic post_peer(input int peer, input int length, input logic [63:0] remote = '0, input bit held = 1'b0,
                           input int queue_pair = -1);
    logic [31:0] key;
    logic [15:0] qp;
    if (remote == '0) remote = {4'd0, random32() & 32'h0FFF_FFFF, random32() & 32'hFFFF_F000};
    remote[5:0] = '0;
    key = {8'(peer), 16'(key_serial), 8'h5A};
    key_serial++;
    qp = (queue_pair >= 0) ? 16'(queue_pair) : 16'(random32());
    write_post_field(0, {remote[31:6], 6'd0}, held);
    write_post_field(1, remote[63:32], held);
    write_post_field(2, key, held);
    write_post_field(3, 32'(length), held);
    write_post_field(4, {16'd0, qp}, held);
    peer_remote[peer] = remote;
    peer_length[peer] = length;
    peer_key[peer] = key;
    peer_qp[peer] = qp;
    peer_reads[peer] = reads_of(length);
    peer_offered[peer] = 0;
    peer_inflight[peer] = 0;
    peer_dma_bytes[peer] = 0;
    key_peer[key] = peer;
    if (!peer_active[peer]) active_count++;
    peer_active[peer] = 1'b1;
    reg_write(REG_POST, 32'(peer), held);
  endtask

  task automatic check_post(input int peer, input bit rejected);
    reg_check(REG_POST, {23'd0, rejected, 8'(peer)}, 32'h0000_01FF);
  endtask

  task automatic wait_traffic_done(input int timeout_cycles);
    int start;
    start = cycle;
    while (active_count > 0 || expected_writes.size() > 0 || offer_pending || tags_busy > 0 || cpl_pending) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("traffic not done after %0d cycles (%s)", timeout_cycles, bench_state()));
        return;
      end
    end
  endtask

  task automatic check_bytes(input int peer, input int expected);
    reg_check(bytes_address(peer), 32'(expected), 32'hFFFF_FFFF);
  endtask

  task automatic check_idle();
    logic [31:0] status;
    reg_read(REG_ENG_STATUS, status);
    if (!status[1] || status[12:4] != 9'd0 || status[24:16] != 9'd0)
      fail($sformatf("ENG_STATUS %h after the traffic finished, expected IDLE and no tags or peers", status));
  endtask

  task automatic finish_run();
    wait_clk(20);
    $display("%s: %0d clk cycles, %0.1f us", test_name, cycle, $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // SHARED STEPS
  task automatic top_up(input int target);
    wait_credits_settled();
    if (credit_tally() < target) grant_credits(target - credit_tally());
    wait_credits_settled();
  endtask

  function automatic logic [63:0] random_base();
    return {random32(), random32() & 32'hFFFF_FFC0};
  endfunction

  task automatic pulse_reset(input bit clock_domain, input bit register_domain, input real length_ns);
    teardown = 1'b1;
    clear_of_edges();
    if (clock_domain) rst_n = 1'b0;
    if (register_domain) reg_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    if (clock_domain) rst_n = 1'b1;
    if (register_domain) begin
      reg_rst_n = 1'b1;
      code_model = CODE_NONE;
    end
  endtask

  task automatic recover_clock_domain(input int pool);
    wait_clk_up();
    teardown = 1'b0;
    set_quiet(64);
    top_up(pool);
  endtask

  task automatic recover_register_domain(input int pool);
    reg_check(REG_PWR_CTRL, 32'd0);
    wait_power_state(PSTATE_OFF, 4.0 * pwr_fall_ns + 4000.0);
    power_up(64);
    top_up(pool);
  endtask

  function automatic int stale_left();
    int count;
    count = 0;
    foreach (response_list[i]) if (rec_stale[response_list[i]]) count++;
    return count;
  endfunction

  function automatic int released_left();
    int count;
    count = 0;
    foreach (response_list[i]) if (rec_stale[response_list[i]] && !rec_held[response_list[i]]) count++;
    return count;
  endfunction

  // A post that rewrites only the length, so the cursor is whatever POST_* hold.
  task automatic post_again(input int peer, input int length);
    write_post_field(3, 32'(length));
    peer_remote[peer] = {post_field[1], post_field[0]};
    peer_length[peer] = length;
    peer_key[peer] = post_field[2];
    peer_qp[peer] = post_field[4][15:0];
    peer_reads[peer] = reads_of(length);
    peer_offered[peer] = 0;
    peer_inflight[peer] = 0;
    peer_dma_bytes[peer] = 0;
    key_peer[post_field[2]] = peer;
    if (!peer_active[peer]) active_count++;
    peer_active[peer] = 1'b1;
    reg_write(REG_POST, 32'(peer));
  endtask

  task automatic quick_pull(input int peer, input int length);
    post_again(peer, length);
    wait_traffic_done(40000);
  endtask

  task automatic wait_no_offer(input int quiet_cycles, input int timeout_cycles);
    int start;
    int low;
    start = cycle;
    low = 0;
    while (low < quiet_cycles) begin
      @(posedge clk);
      low = req_valid ? 0 : low + 1;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("req_valid not low for %0d cycles within %0d cycles", quiet_cycles, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_writes(input int count, input int timeout_cycles);
    int start;
    start = cycle;
    while (host_write_count < count) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("only %0d host writes of %0d after %0d cycles", host_write_count, count, timeout_cycles));
        return;
      end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int    first_peers [12] = '{0, 3, 17, 42, 77, 100, 128, 150, 199, 230, 254, 255};
    int    first_lengths [12] = '{32768, 29672, 32704, 24577, 36864, 30720, 36863, 20800, 32785, 28672, 28576, 33408};
    int    second_peers [8] = '{5, 60, 90, 110, 170, 210, 240, 250};
    int    second_lengths [8] = '{20580, 16384, 24575, 20544, 19384, 20480, 12365, 24576};
    int    burst;
    int    start;
    int    peer;
    int    low;
    int    high;
    real   interval;
    real   rate;

    bring_up();
    power_up(64);
    set_cap(0);
    set_rotation(100);
    // bases whose beat addresses carry far up, one of them past 2^64
    foreach (first_peers[i]) begin
      case (first_peers[i])
        17: write_base(17, 64'hFFFF_FFFF_FFFF_FFC0);
        199: write_base(199, 64'h7FFF_FFFF_FFFF_F040);
        230: write_base(230, 64'h0000_0FFF_FFFF_FE00);
        254: write_base(254, 64'hFFFF_FFFF_FFFF_C000);
        default: write_base(first_peers[i], random_base());
      endcase
    end
    foreach (second_peers[i]) write_base(second_peers[i], random_base());
    foreach (first_peers[i]) post_peer(first_peers[i], first_lengths[i]);
    credit_delay = 32;
    top_up(8192);

    // opening burst, scheduler order checked while every peer is eligible
    latency_min = 150;
    latency_max = 250;
    response_window = 4;
    record_times = 1'b1;
    order_check = 1'b1;
    set_cap(16);
    burst = 48;
    `AWAIT(accept_cycles.size() >= burst, 20000, "the opening burst")
    order_check = 1'b0;

    // base reads while the tags are first claimed
    start = cycle;
    while (accept_cycles.size() < tags && cycle - start < 2000) begin
      peer = first_peers[random_range(0, 11)];
      reg_check(base_address(peer, 1'b0), peer_base[peer][31:0]);
      reg_check(base_address(peer, 1'b1), peer_base[peer][63:32]);
    end
    foreach (second_peers[i]) post_peer(second_peers[i], second_lengths[i]);
    wait_traffic_done(80000);
    record_times = 1'b0;

    interval = real'(accept_cycles[burst - 1] - accept_cycles[0]) / real'(burst - 1);
    low = write_cycles.size() / 10;
    high = write_cycles.size() * 9 / 10;
    rate = real'(high - low) / real'(write_cycles[high] - write_cycles[low]);
    $display("workload: %0d host writes, %0d descriptors, window of writes %0d to %0d", host_write_count,
             descriptor_count, low, high);
    $display("FIGURE beats_per_cycle %0.4f", rate);
    $display("FIGURE read_interval_cycles %0.3f", interval);

    foreach (first_peers[i]) check_bytes(first_peers[i], first_lengths[i]);
    foreach (second_peers[i]) check_bytes(second_peers[i], second_lengths[i]);
    check_idle();
    check_credits();
  endtask

  // TAG REUSE LATENCY
  task automatic test_latency();
    int uid;
    int tag;
    int freed;
    int accepted;
    int reuse;
    int worst;
    int start;

    bring_up();
    power_up(64);
    set_cap(255);
    top_up(20000);
    for (int peer = 0; peer < 5; peer++) write_base(peer, random_base());
    response_hold = 1'b1;
    latency_min = 100;
    latency_max = 150;
    // every tag in flight, claimed while req_ready is high half the time
    set_ready(1, 2, 50);
    for (int peer = 0; peer < 5; peer++) post_peer(peer, 56 * 4096);
    start = cycle;
    while (accept_total < tags) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("only %0d of %0d tags in flight", accept_total, tags));
        break;
      end
    end
    set_ready(1, 0);
    wait_clk(100);
    if (accept_total != tags || offer_pending) fail("descriptor offered with every tag in use");

    // free one tag at a time, so that it is the only free one
    worst = 0;
    for (int round = 0; round < 20; round++) begin
      uid = -1;
      foreach (response_list[i]) if (uid < 0 && !rec_stale[response_list[i]] && random32() % 4 == 0) uid = response_list[i];
      if (uid < 0) uid = response_list[0];
      tag = rec_tag[uid];
      accepted = accept_total;
      response_only_uid = uid;
      response_hold = 1'b0;
      `AWAIT(rec_next[uid] >= rec_beats[uid], 2000, "the beats of the freed read")
      response_hold = 1'b1;
      response_only_uid = -1;
      freed = tag_freed_cycle[tag];
      start = cycle;
      while (accept_total == accepted) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          fail($sformatf("tag %0d not reused 1000 cycles after its last beat", tag));
          break;
        end
      end
      if (last_accept_tag != tag) fail($sformatf("freed tag %0d, descriptor came with tag %0d", tag, last_accept_tag));
      reuse = last_accept_cycle - freed;
      if (reuse > worst) worst = reuse;
      wait_clk(random_range(5, 40));
    end
    $display("FIGURE tag_reuse_cycles %0d", worst);

    // some reads finish, then a forced power-down with the rest of the window in flight
    response_hold = 1'b0;
    response_window = 8;
    latency_min = 0;
    latency_max = 40;
    wait_writes(host_write_count + 2000, 10000);
    response_hold = 1'b1;
    teardown = 1'b1;
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_power_state(PSTATE_OFF, 5000.0);
    response_list.delete();
    response_hold = 1'b0;
    power_up(64);
    check_credits();
    check_idle();
    post_peer(2, 4096 + 640);
    wait_traffic_done(20000);
    check_bytes(2, 4096 + 640);
    check_credits();
  endtask

  // REGISTER MAP
  task automatic test_registers();
    logic [13:0] unmapped [14] = '{14'h0010, 14'h0100, 14'h0FFC, 14'h1018, 14'h101C, 14'h1038, 14'h1200, 14'h13FC,
                                   14'h1800, 14'h1C00, 14'h1FFC, 14'h2800, 14'h3000, 14'h3FFC};
    logic [13:0] misaligned [14] = '{14'h0001, 14'h0002, 14'h0007, 14'h0009, 14'h000E, 14'h1003, 14'h100D, 14'h1011,
                                     14'h1036, 14'h1401, 14'h17FE, 14'h2002, 14'h2007, 14'h27FD};
    logic [13:0] engine_rw [10] = '{REG_PEER_COUNT, REG_ROTATION, REG_INFLIGHT_CAP, REG_QUIET_TIME, REG_POST_ADDR_LO,
                                    REG_POST_ADDR_HI, REG_POST_KEY, REG_POST_LENGTH, REG_POST_QP, REG_POST};
    logic [31:0] engine_mask [10] = '{32'h0000_01FF, 32'h0000_00FF, 32'h0000_00FF, 32'h0000_FFFF, 32'hFFFF_FFC0,
                                      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_01FF};
    logic [31:0] engine_reset [10] = '{32'h0000_0100, 32'h0, 32'h0000_0010, 32'h0000_4000, 32'h0, 32'h0, 32'h0, 32'h0,
                                       32'h0, 32'h0};
    logic [13:0] engine_ro [5];
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] value;
    logic [31:0] low_words [256];
    logic [31:0] high_words [256];
    logic [63:0] kept;
    int          completed;

    engine_ro = '{REG_ENG_STATUS, REG_CREDITS, REG_BYTES, REG_BYTES + 14'd548, REG_BYTES + 14'd1020};
    bring_up();

    // ALWAYS-ON REGISTERS
    reg_check(REG_ID, ID_RESET);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_PWR_SETTLE, 32'h0000_0040);
    reg_write(REG_PWR_SETTLE, 32'hFFFF_FFFF);
    reg_check(REG_PWR_SETTLE, 32'h0000_FFFF);
    reg_write(REG_PWR_SETTLE, 32'h1234_0021);
    reg_check(REG_PWR_SETTLE, 32'h0000_0021);
    reg_expect(1'b1, REG_ID, 32'h0, CODE_READ_ONLY);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_check(REG_ID, ID_RESET);
    reg_expect(1'b1, REG_STATUS, 32'hFFFF_FFFF, CODE_READ_ONLY);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);

    // ENGINE REGISTERS WHILE OFF
    foreach (engine_rw[i]) begin
      reg_expect(1'b0, engine_rw[i], 32'h0, CODE_OFF);
      reg_expect(1'b1, engine_rw[i], 32'hFFFF_FFFF, CODE_OFF);
    end
    foreach (engine_ro[i]) begin
      reg_expect(1'b0, engine_ro[i], 32'h0, CODE_OFF);
      reg_expect(1'b1, engine_ro[i], 32'hFFFF_FFFF, CODE_READ_ONLY);
    end
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);

    // UNMAPPED AND MISALIGNED
    foreach (unmapped[i]) begin
      reg_expect(1'b0, unmapped[i], 32'h0, CODE_UNMAPPED);
      reg_expect(1'b1, unmapped[i], 32'h1234_5678, CODE_UNMAPPED);
    end
    foreach (misaligned[i]) begin
      reg_expect(1'b0, misaligned[i], 32'h0, CODE_UNMAPPED);
      reg_expect(1'b1, misaligned[i], 32'hFFFF_FFFF, CODE_UNMAPPED);
    end
    reg_check(REG_PWR_SETTLE, 32'h0000_0021);

    // STICKY CODE
    reg_expect(1'b0, 14'h0010, 32'h0, CODE_UNMAPPED);
    reg_expect(1'b1, REG_ID, 32'h0, CODE_READ_ONLY);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_expect(1'b0, REG_CREDITS, 32'h0, CODE_OFF);
    reg_expect(1'b0, REG_CREDITS, 32'h0, CODE_OFF);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_expect(1'b1, 14'h0003, 32'h0, CODE_UNMAPPED);
    reg_check(REG_ID, ID_RESET);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);
    reg_expect(1'b1, REG_ID, 32'h0, CODE_READ_ONLY);
    reg_write(REG_PWR_SETTLE, 32'h8);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);

    // BASE TABLE
    // A read returns the stored half, never the staged low word.
    write_base(3, 64'h0123_4567_89AB_CDC0);
    reg_check(base_address(3, 1'b0), 32'h89AB_CDC0);
    reg_check(base_address(3, 1'b1), 32'h0123_4567);
    reg_write(base_address(3, 1'b0), 32'h1111_11FF);
    base_staged = 32'h1111_11C0;
    reg_check(base_address(3, 1'b0), 32'h89AB_CDC0);
    reg_write(base_address(5, 1'b1), 32'h5555_5555);
    peer_base[5] = {32'h5555_5555, base_staged};
    reg_check(base_address(5, 1'b0), 32'h1111_11C0);
    reg_check(base_address(5, 1'b1), 32'h5555_5555);
    reg_check(base_address(3, 1'b0), 32'h89AB_CDC0);
    // every high word under one staged low word, then distinct low words on a walk of the peer bits
    value = random32() & 32'hFFFF_FFC0;
    reg_write(base_address(0, 1'b0), value | 32'h2A);
    for (int peer = 0; peer < 256; peer++) begin
      low_words[peer] = value;
      high_words[peer] = random32();
      reg_write(base_address(peer, 1'b1), high_words[peer], 1'b1);
    end
    for (int peer = 0; peer < 256; peer++)
      reg_expect(1'b0, base_address(peer, 1'b1), 32'h0, CODE_NONE, high_words[peer], 32'hFFFF_FFFF, 1'b1);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      int peer;
      peer = (bit_index < 8) ? (1 << bit_index) : 255 ^ (1 << (bit_index - 8));
      low_words[peer] = random32() & 32'hFFFF_FFC0;
      reg_write(base_address(peer, 1'b0), low_words[peer] | 32'h15, 1'b1);
      reg_write(base_address(peer, 1'b1), high_words[peer], 1'b1);
    end
    for (int peer = 0; peer < 256; peer++) begin
      peer_base[peer] = {high_words[peer], low_words[peer]};
      if (peer == 0 || peer == 255 || peer == 3 || $countones(peer) == 1 || $countones(peer) == 7)
        reg_expect(1'b0, base_address(peer, 1'b0), 32'h0, CODE_NONE, low_words[peer], 32'hFFFF_FFFF, 1'b1);
    end

    // BACK-TO-BACK WITH reg_req HELD
    reg_expect(1'b0, REG_ID, 32'h0, CODE_NONE, ID_RESET, 32'hFFFF_FFFF, 1'b1);
    reg_expect(1'b1, REG_PWR_SETTLE, 32'h33, CODE_NONE, 32'h0, 32'h0, 1'b1);
    reg_expect(1'b0, REG_PWR_SETTLE, 32'h0, CODE_NONE, 32'h33, 32'hFFFF_FFFF, 1'b1);
    reg_expect(1'b0, 14'h0010, 32'h0, CODE_UNMAPPED, 32'h0, 32'h0, 1'b1);
    reg_expect(1'b0, REG_STATUS, 32'h0, CODE_NONE, 32'h0000_0800, 32'hFFFF_FF00, 1'b1);
    reg_expect(1'b1, base_address(1, 1'b0), 32'hDEAD_BEC0, CODE_NONE, 32'h0, 32'h0, 1'b1);
    reg_expect(1'b1, base_address(1, 1'b1), 32'h0123_4567, CODE_NONE, 32'h0, 32'h0, 1'b1);
    peer_base[1] = 64'h0123_4567_DEAD_BEC0;
    reg_expect(1'b0, base_address(1, 1'b1), 32'h0, CODE_NONE, 32'h0123_4567, 32'hFFFF_FFFF, 1'b1);
    reg_expect(1'b0, REG_ENG_STATUS, 32'h0, CODE_OFF, 32'h0, 32'h0, 1'b1);
    reg_expect(1'b1, REG_ID, 32'h0, CODE_READ_ONLY, 32'h0, 32'h0, 1'b1);
    reg_expect(1'b0, REG_STATUS, 32'h0, CODE_NONE, 32'h0000_0800, 32'hFFFF_FF00, 1'b1);
    reg_expect(1'b0, base_address(1, 1'b0), 32'h0, CODE_NONE, 32'hDEAD_BEC0, 32'hFFFF_FFFF, 1'b1);
    reg_check(REG_STATUS, 32'h0000_0800, 32'hFFFF_FF00);

    // POWER-UP AND ENGINE RESET VALUES
    power_up(0, 1'b1);
    reg_check(REG_STATUS, 32'h0000_1C00, 32'hFFFF_FF00);
    reg_check(REG_ENG_STATUS, 32'h0000_0003);
    foreach (engine_rw[i]) reg_check(engine_rw[i], engine_reset[i]);
    reg_check(REG_CREDITS, 32'h0);
    for (int peer = 0; peer < 256; peer++) reg_expect(1'b0, bytes_address(peer), 32'h0, CODE_NONE, 32'h0, 32'hFFFF_FFFF, 1'b1);

    // READ-WRITE FIELDS
    // POST itself is left out: a write posts a peer.
    for (int i = 0; i < 9; i++) begin
      foreach (patterns[j]) begin
        reg_write(engine_rw[i], patterns[j]);
        reg_check(engine_rw[i], patterns[j] & engine_mask[i]);
      end
    end
    for (int field = 0; field < 6; field++) post_field[field] = 32'h5A5A_5A5A & engine_mask[4 + field];
    set_peer_count(256);
    set_rotation(0);
    cap_check = 90;
    set_cap(16);
    set_quiet(32);
    foreach (engine_ro[i]) reg_expect(1'b1, engine_ro[i], 32'hFFFF_FFFF, CODE_READ_ONLY);
    reg_check(REG_CREDITS, 32'h0);
    reg_check(bytes_address(137), 32'h0);
    reg_check(REG_STATUS, 32'h0000_1C00, 32'hFFFF_FF00);

    // POST RULES
    set_cap(0);
    set_peer_count(8);
    write_base(3, 64'h0000_7000_0000_0000);
    write_post_field(3, 32'd0);
    reg_write(REG_POST, 32'd3);
    check_post(3, 1'b1);
    reg_check(REG_ENG_STATUS, 32'h0000_0002, 32'h01FF_1FF7);
    write_post_field(3, 32'd5000);
    reg_write(REG_POST, 32'd9);
    check_post(9, 1'b1);
    post_peer(3, 5000);
    check_post(3, 1'b0);
    reg_check(REG_ENG_STATUS, 32'h0001_0002, 32'h01FF_1FF7);
    write_post_field(2, 32'hBAD0_BAD0);
    reg_write(REG_POST, 32'd3);
    check_post(3, 1'b1);

    grant_credits(512);
    set_ready(1, 1);
    set_cap(16);
    `AWAIT(offer_pending, 5000, "a descriptor waiting at req")
    wait_clk(20);
    reg_read(REG_ENG_STATUS, value);
    if (value[1] || value[12:4] == 9'd0 || value[24:16] != 9'd1 || value[0])
      fail($sformatf("ENG_STATUS %h with a descriptor waiting at req", value));
    set_ready(1, 0);
    latency_min = 10;
    latency_max = 30;
    wait_traffic_done(20000);
    check_bytes(3, 5000);
    check_idle();
    post_peer(3, 192);
    check_post(3, 1'b0);
    wait_traffic_done(20000);
    check_bytes(3, 192);
    set_peer_count(256);
    check_credits();

    // CLK DOMAIN IN RESET
    reg_write(base_address(7, 1'b0), 32'h1234_5640);
    base_staged = 32'h1234_5640;
    kept = peer_base[0];
    teardown = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    wait_reg(8);
    reg_check(REG_STATUS, 32'h0000_1400, 32'hFFFF_FF00);
    reg_expect(1'b0, base_address(0, 1'b0), 32'h0, CODE_OFF);
    reg_expect(1'b1, base_address(0, 1'b1), 32'hFFFF_0000, CODE_OFF);
    reg_check(REG_STATUS, 32'h0000_1400, 32'hFFFF_FF00);
    reg_expect(1'b0, REG_PEER_COUNT, 32'h0, CODE_OFF);
    reg_expect(1'b1, REG_QUIET_TIME, 32'h5, CODE_OFF);
    reg_expect(1'b1, REG_CREDITS, 32'h0, CODE_READ_ONLY);
    reg_expect(1'b1, 14'h2001, 32'h0, CODE_UNMAPPED);
    reg_expect(1'b0, bytes_address(3), 32'h0, CODE_OFF);
    reg_check(REG_STATUS, 32'h0000_1400, 32'hFFFF_FF00);
    reg_check(REG_PWR_CTRL, 32'h1);
    reg_write(REG_PWR_SETTLE, 32'h9);
    reg_check(REG_ID, ID_RESET);
    clear_of_edges();
    rst_n = 1'b1;
    wait_clk_up();
    teardown = 1'b0;
    reg_check(base_address(0, 1'b0), kept[31:0]);
    reg_check(base_address(0, 1'b1), kept[63:32]);
    reg_write(base_address(7, 1'b1), 32'h0000_CAFE);
    peer_base[7] = 64'h0000_CAFE_0000_0000;
    reg_check(base_address(7, 1'b0), 32'h0);
    reg_check(base_address(7, 1'b1), 32'h0000_CAFE);
    reg_check(REG_PEER_COUNT, 32'h0000_0100);
    reg_check(bytes_address(3), 32'h0);
    reg_check(REG_CREDITS, 32'h0);
    reg_check(REG_STATUS, 32'h0000_1C00, 32'hFFFF_FF00);

    // EVERY PEER PULLED THROUGH ITS BASE
    // Two reads each with INFLIGHT_CAP 1, and a latency longer than a walk over the few peers in flight, so a peer
    // whose in-flight count fails offers its second read while the first is still out.
    set_quiet(64);
    set_cap(1);
    top_up(8192);
    latency_min = 150;
    latency_max = 250;
    response_window = 8;
    completed = completion_count;
    for (int peer = 0; peer < 256; peer++) post_peer(peer, 4096 + 64, 64'h0000_0100_0000_0000, 1'b1);
    wait_traffic_done(60000);
    if (completion_count != completed + 256) fail($sformatf("%0d completions for 256 posts", completion_count - completed));
    check_idle();
    check_credits();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int length;
    logic [31:0] value;
    int placed;
    int offered;
    int writes;
    int beats;
    int start;

    bring_up();
    power_up(64);
    top_up(4096);
    // bases whose later chunks carry into the groups above bits 17, 29 and 41
    write_base(10, random_base() | 64'h0000_0000_0003_F000);
    write_base(11, random_base() | 64'h0000_0000_3FFF_F000);
    write_base(12, random_base() | 64'h0000_03FF_FFFF_F000);
    for (int peer = 13; peer < 16; peer++) write_base(peer, random_base());
    write_base(0, random_base());
    write_base(1, random_base());
    write_base(20, random_base());
    response_window = 4;

    // long dma_ready stretches at full input rate
    latency_min = 40;
    latency_max = 80;
    set_ready(0, 3, 0, 300, 120);
    for (int peer = 10; peer < 16; peer++) post_peer(peer, 4 * 4096 + 64 * peer + 7);
    wait_traffic_done(60000);

    // dma_ready high nine cycles in ten
    set_ready(0, 4);
    for (int peer = 10; peer < 16; peer++) post_peer(peer, 8 * 4096);
    wait_writes(host_write_count + 400, 20000);
    placed = host_write_count;
    offered = ready_high_cycles;
    wait_clk(2000);
    placed = host_write_count - placed;
    offered = ready_high_cycles - offered;
    $display("backpressure: %0d beats placed in 2000 cycles, %0d of them with dma_ready high", placed, offered);
    if (real'(placed) < 0.99 * real'(offered))
      fail($sformatf("placement %0d beats for %0d cycles with dma_ready high", placed, offered));
    wait_traffic_done(60000);

    // req_ready and cpl_ready stretches
    set_ready(0, 2, 70);
    set_ready(1, 3, 0, 150, 25);
    set_ready(2, 3, 0, 300, 30);
    for (int peer = 10; peer < 16; peer++) post_peer(peer, 3 * 4096 - 32 * peer);
    wait_traffic_done(60000);
    set_ready(0, 0);
    set_ready(1, 0);
    set_ready(2, 0);

    // claims in consecutive cycles once req_ready rises
    set_cap(2);
    response_hold = 1'b1;
    set_ready(1, 1);
    post_peer(0, 3 * 4096);
    post_peer(1, 3 * 4096);
    wait_clk(30);
    start = adjacent_accepts;
    set_ready(1, 0);
    wait_no_offer(50, 5000);
    $display("backpressure: %0d descriptors accepted at the edge after another once req_ready rose", adjacent_accepts - start);
    response_hold = 1'b0;
    wait_traffic_done(20000);
    set_cap(16);

    // completion behind its data
    set_ready(0, 1);
    latency_min = 5;
    latency_max = 10;
    writes = host_write_count;
    beats = beat_count;
    post_peer(20, 4096);
    start = cycle;
    while (beat_count < beats + 64 && cycle - start < 600) @(posedge clk);
    wait_clk(200);
    if (host_write_count != writes) fail("host write accepted while dma_ready was low");
    if (!peer_active[20]) fail("completion posted while its data waited for dma_ready");
    set_ready(0, 0);
    wait_traffic_done(20000);
    check_bytes(20, 4096);

    // two read ends of one peer while the completion queue is full, behind 0 to 3 other updates
    // Four one-beat peers fill the completion queue, so the updates behind them wait and the second read end of
    // peer 30 meets its first one still waiting. Every beat is accepted behind dma_ready low first, so none of them
    // depends on rsp_ready once the queue backs up.
    for (int peer = 21; peer < 28; peer++) write_base(peer, random_base());
    write_base(30, random_base());
    response_window = 1;
    latency_min = 5;
    latency_max = 5;
    for (int fillers = 0; fillers < 4; fillers++) begin
      set_ready(0, 1);
      set_ready(2, 1);
      writes = host_write_count;
      beats = beat_count;
      for (int peer = 21; peer < 25 + fillers; peer++) post_peer(peer, 64);
      post_peer(30, 4096 + 64 * (fillers + 1));
      length = 4 + fillers + 64 + fillers + 1;
      `AWAIT(beat_count >= beats + length, 5000, "the beats staged behind dma_ready low")
      set_ready(0, 0);
      `AWAIT(host_write_count >= writes + length, 2000, "the staged beats to be placed")
      wait_clk(100);
      if (!cpl_pending || !peer_active[30]) fail("completion queue not holding its first completion");
      reg_read(REG_ENG_STATUS, value);
      if (value[1] || value[12:4] != 9'd0)
        fail($sformatf("ENG_STATUS %h with completions waiting and no tag in use", value));
      set_ready(2, 0);
      wait_traffic_done(20000);
      check_bytes(30, 4096 + 64 * (fillers + 1));
    end
    check_idle();
    check_credits();

    bunched_ends_of_eight();
    bunched_ends_sweep();
  endtask

  // BUNCHED READ ENDS
  task automatic hold_last_beats(input int target);
    bunch_target = target;
    last_beat_hold = 1'b1;
    foreach (response_list[i])
      if (!rec_stale[response_list[i]] && rec_next[response_list[i]] == rec_beats[response_list[i]] - 1)
        waiting_last.push_back(response_list[i]);
  endtask

  task automatic start_full_rate();
    offered_cycles = 0;
    offered_accepts = 0;
    offer_first = -1;
    offer_last = -1;
    stall_count = 0;
    stall_start = -1;
    bunch_size = 0;
    bunch_largest = 0;
    bunch_count = 0;
    bunch_first_cycle = cycle;
    full_rate_check = 1'b1;
  endtask

  task automatic stop_full_rate(input string what);
    full_rate_check = 1'b0;
    last_beat_hold = 1'b0;
    $display("bunched_ends: %s: bunches %0d, largest %0d, beats %0d, cycles offered %0d, rate %0.4f, waited %0d, cycles without a beat %0d",
             what, bunch_count, bunch_largest, offered_accepts, offered_cycles,
             real'(offered_accepts) / real'((offered_cycles > 0) ? offered_cycles : 1), stall_count,
             offer_last - offer_first + 1 - offered_cycles);
  endtask

  // Sixteen peers of three 4 KiB reads at INFLIGHT_CAP 1. Eight reads at a time are offered, so the last beats of
  // eight reads end back to back while the next eight reads still have most of their beats to follow.
  task automatic bunched_ends_of_eight();
    int start;

    set_ready(0, 0);
    set_ready(1, 0);
    set_ready(2, 0);
    top_up(65535);
    set_cap(1);
    for (int peer = 0; peer < 16; peer++) write_base(peer, random_base());
    latency_min = 0;
    latency_max = 8;
    response_window = 8;
    response_hold = 1'b1;
    start = accept_total;
    for (int peer = 0; peer < 16; peer++) post_peer(peer, 3 * 4096, 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
    `AWAIT(accept_total >= start + 16, 5000, "the first reads of peers 0 to 15")

    hold_last_beats(8);
    start_full_rate();
    response_hold = 1'b0;
    wait_traffic_done(20000);
    stop_full_rate("ends of eight");
    if (bunch_largest < 8) fail($sformatf("largest bunch of read ends %0d, expected 8", bunch_largest));
    for (int peer = 0; peer < 16; peer++) check_bytes(peer, 3 * 4096);
  endtask

  // Bunches of 16, 32 and so on up to TAGS, each of two-beat reads, one read per peer. Above 248 reads the first
  // peers also carry a 4 KiB read ahead of their short one, at INFLIGHT_CAP 2. Eight more peers with reads of 32
  // beats give the beats that follow a bunch, and when the bunch holds every tag they claim the tags that it frees.
  task automatic bunched_ends_sweep();
    int          sizes [$];
    int          size;
    int          longs;
    int          extras;
    int          peers;
    int          start;
    int          offered;
    int          accepted;
    int          largest;
    int          waited;
    logic [31:0] low;
    logic [31:0] high;

    // bases through one staged low word
    peers = (tags + 8 < 256) ? tags + 8 : 256;
    low = random32() & 32'hFFFF_FFC0;
    reg_write(base_address(0, 1'b0), low);
    base_staged = low;
    for (int peer = 0; peer < peers; peer++) begin
      high = random32();
      reg_write(base_address(peer, 1'b1), high, 1'b1);
      peer_base[peer] = {high, low};
    end

    for (size = 16; size < tags; size *= 2) sizes.push_back(size);
    sizes.push_back(tags);
    latency_min = 0;
    latency_max = 8;
    response_window = 512;
    offered = 0;
    accepted = 0;
    largest = 0;
    waited = 0;
    foreach (sizes[i]) begin
      size = sizes[i];
      longs = (size > 248) ? size - 248 : 0;
      extras = 8;
      set_cap(longs > 0 ? 2 : 1);
      response_hold = 1'b1;
      start = accept_total;
      for (int peer = 0; peer < longs; peer++)
        post_peer(peer, 4096 + 128, 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
      for (int peer = longs; peer < size - longs; peer++)
        post_peer(peer, 128, 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
      for (int peer = size - longs; peer < size - longs + extras; peer++)
        post_peer(peer, 2048, 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
      `AWAIT(accept_total >= start + ((size + extras < tags) ? size + extras : tags), 10000, "the reads of a bunch")

      hold_last_beats(size);
      start_full_rate();
      response_hold = 1'b0;
      wait_traffic_done(40000);
      stop_full_rate($sformatf("bunches of %0d", size));
      offered += offered_cycles;
      accepted += offered_accepts;
      waited += stall_count;
      if (bunch_largest > largest) largest = bunch_largest;
      if (bunch_largest < size) fail($sformatf("largest bunch of read ends %0d, expected %0d", bunch_largest, size));
      check_bytes(size - longs - 1, 128);
    end
    $display("bunched_ends: sweep: rate %0.4f, largest bunch %0d of %0d tags, waited %0d",
             real'(accepted) / real'((offered > 0) ? offered : 1), largest, tags, waited);
    check_idle();
    check_credits();
  endtask

  // ONE PEER
  task automatic test_one_peer();
    bring_up();
    power_up(64);
    top_up(4096);
    write_base(7, random_base());
    response_window = 1;

    // responses held: exactly INFLIGHT_CAP chunks leave, in address order
    latency_min = 2;
    latency_max = 20;
    for (int cap = 1; cap <= 2; cap++) begin
      set_cap(cap);
      response_hold = 1'b1;
      post_peer(7, 3 * 4096);
      `AWAIT(peer_offered[7] > 0, 5000, "a descriptor of peer 7")
      wait_no_offer(50, 5000);
      if (peer_offered[7] != cap)
        fail($sformatf("%0d descriptors with responses held and INFLIGHT_CAP %0d", peer_offered[7], cap));
      response_hold = 1'b0;
      wait_traffic_done(20000);
    end

    set_cap(1);
    quick_pull(7, 6 * 4096 + 1000);
    check_bytes(7, 6 * 4096 + 1000);

    set_cap(2);
    latency_min = 0;
    latency_max = 4;
    quick_pull(7, 5 * 4096 + 192);
    latency_min = 80;
    latency_max = 120;
    quick_pull(7, 4 * 4096);
    check_bytes(7, 4 * 4096);

    set_cap(3);
    latency_min = 0;
    latency_max = 10;
    quick_pull(7, 3 * 4096 + 1);

    // cap 0 stops issue
    set_cap(0);
    post_peer(7, 2 * 4096);
    wait_clk(500);
    if (peer_offered[7] != 0) fail("read issued with INFLIGHT_CAP 0");
    set_cap(1);
    wait_traffic_done(20000);

    // a peer at or above PEER_COUNT is not scheduled
    set_cap(0);
    set_peer_count(8);
    post_peer(7, 2 * 4096 + 64);
    set_peer_count(4);
    set_cap(2);
    wait_clk(500);
    if (peer_offered[7] != 0) fail("read issued for peer 7 with PEER_COUNT 4");
    set_peer_count(8);
    wait_traffic_done(20000);
    check_bytes(7, 2 * 4096 + 64);
    check_idle();
    check_credits();
  endtask

  // SHORT READS
  task automatic test_short_reads();
    int length;
    int start;
    int start_accepts;
    int peer;
    int reposts;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;

    bring_up();
    power_up(64);
    top_up(1024);
    set_ready(2, 1);
    response_hold = 1'b1;
    latency_min = 0;
    latency_max = 0;
    low = random32() & 32'hFFFF_FFC0;
    reg_write(base_address(0, 1'b0), low);
    base_staged = low;
    for (int peer = 0; peer < 256; peer++) begin
      high = random32();
      reg_write(base_address(peer, 1'b1), high, 1'b1);
      peer_base[peer] = {high, low};
      if (peer < 64) length = 64;
      else if (peer < 128) length = 1 + (peer * 37) % 63;
      else if (peer < 192) length = 32;
      else length = 63;
      post_peer(peer, length, 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
    end

    // 256 one-beat reads in flight, then their beats back to back
    start = cycle;
    while (accept_total < 256 && accept_total < tags) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("only %0d one-beat reads in flight", accept_total));
        break;
      end
    end
    response_window = 64;
    response_hold = 1'b0;
    wait_clk(1000);
    set_ready(2, 0);

    // byte-count reads and posts against the updates of the burst
    reposts = 0;
    for (int round = 0; round < 40 && (tags_busy > 0 || expected_writes.size() > 0); round++) begin
      peer = random_range(0, 255);
      reg_read(bytes_address(peer), value);
      if (value != 32'd0 && value != 32'(peer_length[peer]))
        fail($sformatf("BYTES[%0d] %h during the burst, posted %0d", peer, value, peer_length[peer]));
      peer = random_range(0, 255);
      for (int step = 0; step < 256 && peer_active[peer]; step++) peer = (peer + 1) % 256;
      if (!peer_active[peer]) begin
        post_peer(peer, peer_length[peer], 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
        reposts++;
      end
    end
    $display("short_reads: %0d peers posted again during the burst", reposts);
    wait_traffic_done(40000);
    if (completion_count != 256 + reposts)
      fail($sformatf("%0d completions for %0d posts", completion_count, 256 + reposts));
    check_bytes(0, 64);
    check_bytes(100, 1 + (100 * 37) % 63);
    check_bytes(255, 63);
    check_idle();
    check_credits();

    // SCHEDULER WALK OVER EVERY PEER
    // Every peer is posted again with two reads before the walk starts, so at each pointer position the peers
    // below it are still eligible, and the hand-over order is checked throughout.
    set_cap(0);
    top_up(16384);
    latency_min = 20;
    latency_max = 80;
    response_window = 16;
    start = completion_count;
    start_accepts = accept_total;
    for (int peer = 0; peer < 256; peer++) post_peer(peer, 4096 + 48, 64'h0000_0040_0000_0000, 1'b1, 16'h0042);
    order_check = 1'b1;
    set_peer_count(0);
    set_cap(16);
    wait_clk(300);
    if (descriptor_count != accept_total) fail("bench: descriptor waiting before the walk");

    // peer 255 waits for PEER_COUNT 256, and req_ready is high half the time while the tags are first claimed
    set_rotation(77);
    set_ready(1, 2, 50);
    set_peer_count(255);
    `AWAIT(accept_total >= start_accepts + 200, 20000, "the first 200 reads of the walk")
    set_ready(1, 0);
    `AWAIT(active_count == 1 && tags_busy == 0 && expected_writes.size() == 0, 60000, "every peer but 255 to finish")
    if (peer_offered[255] != 0) fail("peer 255 handed over with PEER_COUNT 255");
    set_peer_count(256);
    wait_traffic_done(20000);
    order_check = 1'b0;
    if (completion_count != start + 256) fail($sformatf("%0d completions for 256 posts", completion_count - start));
    check_bytes(76, 4096 + 48);
    check_bytes(77, 4096 + 48);
    check_idle();
    check_credits();
  endtask

  // RESET OF rst_n IN MID-TRAFFIC
  task automatic test_reset_clk();
    logic [31:0] value;
    bit          error;
    int          cycles;
    int          serial;
    int          accepted;
    int          released;
    logic [63:0] kept;

    bring_up();
    power_up(64);
    top_up(2048);
    for (int peer = 30; peer < 36; peer++) write_base(peer, random_base());
    kept = peer_base[31];
    latency_min = 100;
    latency_max = 200;
    set_ready(0, 2, 80);
    for (int peer = 30; peer < 36; peer++) post_peer(peer, 5 * 4096 + 100 * peer);
    wait_writes(300, 20000);

    // an access crossing into clk when rst_n falls
    serial = result_serial;
    reg_issue(1'b1, REG_ROTATION, 32'h5A);
    while (master_state != MASTER_WAIT) @(master_state);
    wait_reg(2);
    #1.3;
    teardown = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    reg_result(serial, value, error, cycles);
    if (!error) fail("access crossing into clk when rst_n fell ended without an error");
    if (cycles > 64) fail($sformatf("access crossing at rst_n acknowledged after %0d cycles", cycles));
    code_model = CODE_OFF;

    // accesses during the reset
    reg_check(REG_STATUS, 32'h0000_1400, 32'hFFFF_FF00);
    reg_expect(1'b0, REG_QUIET_TIME, 32'h0, CODE_OFF);
    reg_expect(1'b1, base_address(31, 1'b1), 32'hFFFF_FFFF, CODE_OFF);
    reg_expect(1'b0, base_address(31, 1'b0), 32'h0, CODE_OFF);
    reg_expect(1'b0, REG_CREDITS, 32'h0, CODE_OFF);
    reg_expect(1'b1, REG_CREDITS, 32'h0, CODE_READ_ONLY);
    reg_check(REG_ID, ID_RESET);
    wait_reg(20);

    // an access in the first cycle after the reset ends
    @(posedge reg_clk);
    #0.3;
    clear_of_edges();
    rst_n = 1'b1;
    serial = result_serial;
    reg_issue(1'b1, REG_QUIET_TIME, 32'd500);
    reg_result(serial, value, error, cycles);
    if (error) begin
      if (cycles > 4) fail($sformatf("failed access after rst_n acknowledged after %0d cycles", cycles));
      code_model = CODE_OFF;
    end else begin
      code_model = CODE_NONE;
      quiet_low = 500;
    end
    wait_clk_up();
    reg_check(REG_QUIET_TIME, error ? 32'h0000_4000 : 32'd500);
    reg_check(REG_ROTATION, 32'h0);
    reg_check(REG_CREDITS, 32'h0);
    reg_check(base_address(31, 1'b0), kept[31:0]);
    reg_check(base_address(31, 1'b1), kept[63:32]);
    reg_check(REG_ENG_STATUS, 32'h0000_0000, 32'h01FF_0000);
    set_quiet(600);
    teardown = 1'b0;

    // the credit source grants its pool again, old beats are dropped
    `AWAIT(stale_left() == 0, 20000, "the old beats to drain")
    top_up(2048);
    check_credits();
    for (int peer = 30; peer < 36; peer++) post_peer(peer, 4 * 4096 + 64 * peer + 3);
    wait_traffic_done(60000);
    for (int peer = 30; peer < 36; peer++) check_bytes(peer, 4 * 4096 + 64 * peer + 3);
    if (dropped_count == 0) fail("no beat of a read issued before rst_n arrived after it");
    check_idle();
    check_credits();

    // old beats with gaps below the quiet time while a claim waits
    set_ready(0, 0);
    for (int peer = 50; peer < 58; peer++) write_base(peer, random_base());
    response_hold = 1'b1;
    accepted = accept_total;
    for (int peer = 50; peer < 58; peer++) post_peer(peer, 128);
    `AWAIT(accept_total >= accepted + 8, 5000, "eight reads in flight")
    foreach (response_list[i]) rec_held[response_list[i]] = 1'b1;
    response_hold = 1'b0;
    pulse_reset(1'b1, 1'b0, 20.0);
    released = cycle;
    wait_clk_up();
    teardown = 1'b0;
    set_quiet(700);
    top_up(2048);
    post_peer(50, 64);
    while (cycle < released + 500) @(posedge clk);
    rec_held[response_list[0]] = 1'b0;
    while (cycle < released + 1000) @(posedge clk);
    foreach (response_list[i]) rec_held[response_list[i]] = 1'b0;
    wait_traffic_done(20000);
    `AWAIT(stale_left() == 0, 5000, "the old beats to drain")
    check_bytes(50, 64);

    // no credit comes back for the beats of a read from before rst_n
    credit_per_beat = 1'b0;
    response_hold = 1'b1;
    accepted = accept_total;
    post_peer(51, 256);
    `AWAIT(accept_total > accepted, 5000, "the read of peer 51")
    check_credits();
    pulse_reset(1'b1, 1'b0, 20.0);
    wait_clk_up();
    teardown = 1'b0;
    check_credits();
    grant_credits(16);
    check_credits();
    response_hold = 1'b0;
    `AWAIT(stale_left() == 0, 5000, "the old beats to drain")
    check_credits();

    // the 16 credits granted again carry exactly one 16-beat read
    set_quiet(64);
    post_peer(51, 1024);
    wait_traffic_done(20000);
    check_bytes(51, 1024);
    check_credits();
    check_idle();
  endtask

  // RESET OF reg_rst_n IN MID-TRAFFIC
  task automatic test_reset_reg();
    logic [31:0] value;
    bit          error;
    int          cycles;
    int          serial;
    int          refund;

    bring_up();
    power_up(64);
    top_up(2048);
    for (int peer = 40; peer < 46; peer++) write_base(peer, random_base());
    latency_min = 100;
    latency_max = 200;
    set_ready(0, 2, 80);
    set_ready(1, 2, 60);
    for (int peer = 40; peer < 46; peer++) post_peer(peer, 6 * 4096 + 16 * peer);
    wait_writes(300, 20000);
    set_ready(1, 1);
    `AWAIT(offer_pending, 5000, "a descriptor waiting at req")
    wait_clk(3);
    refund = credit_refunded;

    // a request raised during the reset and held through it
    @(negedge clk);
    #0.3;
    teardown = 1'b1;
    clear_of_edges();
    reg_rst_n = 1'b0;
    master_hold_in_reset = 1'b1;
    serial = result_serial;
    reg_issue(1'b0, REG_STATUS, 32'h0);
    #60.0;
    clear_of_edges();
    reg_rst_n = 1'b1;
    code_model = CODE_NONE;
    reg_result(serial, value, error, cycles);
    master_hold_in_reset = 1'b0;
    if (error || value[7:0] != 8'h00 || !value[11] || (value[10:8] != 3'(PSTATE_WAIT_LOW) && value[10:8] != 3'(PSTATE_OFF)))
      fail($sformatf("STATUS %h (error %0b) for the request held through reg_rst_n", value, error));
    set_ready(1, 0);
    reg_expect(1'b0, REG_ENG_STATUS, 32'h0, CODE_OFF);
    reg_expect(1'b0, REG_CREDITS, 32'h0, CODE_OFF);

    // credits keep counting while the engine is off
    grant_credits(77);
    recover_register_domain(0);
    if (credit_refunded == refund) fail("bench: no descriptor was waiting at req when the engine was isolated");
    `AWAIT(stale_left() == 0, 20000, "the old beats to drain")
    check_credits();
    top_up(2048);
    for (int peer = 40; peer < 46; peer++) post_peer(peer, 3 * 4096 + 100);
    wait_traffic_done(60000);
    for (int peer = 40; peer < 46; peer++) check_bytes(peer, 3 * 4096 + 100);

    // a second reset while completions wait
    set_ready(2, 1);
    for (int peer = 40; peer < 44; peer++) post_peer(peer, 4096);
    `AWAIT(cpl_pending, 20000, "a completion waiting at cpl")
    wait_clk(200);
    pulse_reset(1'b0, 1'b1, 40.0);
    set_ready(2, 0);
    recover_register_domain(2048);
    quick_pull(41, 4096 + 64);
    check_idle();
    check_credits();
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] word;
    bit          error;
    int          cycles;
    int          serial;
    int          span;
    bit          base_case;
    bit          crossing_error;
    bit          either;
    logic [31:0] staged;
    logic [31:0] low;
    logic [63:0] kept;
    logic [63:0] written;

    random_start();
    #(0.1 * random_range(0, 49));

    // both at their minimum length
    teardown = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #12.0;
    checks_on = 1'b1;
    #8.0;
    clear_of_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    code_model = CODE_NONE;
    wait_reg(2);
    reg_read(REG_ID, value);
    tags = value[15:0];
    wait_clk_up();
    reg_check(REG_PWR_CTRL, 32'h0);
    wait_power_state(PSTATE_OFF, 2000.0);
    power_up(64);
    top_up(1024);
    write_base(1, random_base());
    write_base(9, random_base());
    quick_pull(1, 4096 + 100);

    // rst_n alone at its minimum length in mid-traffic
    latency_min = 20;
    latency_max = 60;
    post_peer(1, 3 * 4096);
    wait_writes(host_write_count + 40, 20000);
    pulse_reset(1'b1, 1'b0, 20.0);
    serial = result_serial;
    reg_issue(1'b0, base_address(9, 1'b1), 32'h0);
    reg_result(serial, value, error, cycles);
    if (error) code_model = CODE_OFF;
    else if (value != peer_base[9][63:32]) fail($sformatf("BASE_HI[9] %h right after rst_n", value));
    recover_clock_domain(1024);
    quick_pull(1, 4096 + 200);

    // reg_rst_n alone at its minimum length in mid-traffic
    post_peer(1, 3 * 4096);
    wait_writes(host_write_count + 40, 20000);
    pulse_reset(1'b0, 1'b1, 20.0);
    reg_check(REG_PWR_CTRL, 32'h0);
    recover_register_domain(1024);
    quick_pull(1, 4096 + 300);

    // rst_n in each clk cycle of a register transfer
    latency_min = 5;
    latency_max = 10;
    serial = result_serial;
    reg_issue(1'b1, REG_ROTATION, 32'h3);
    reg_result(serial, value, error, cycles);
    span = cycles * 5 + 6;
    $display("reset_min: an engine write takes %0d reg_clk cycles, %0d clk offsets", cycles, span);
    word = random32() & 32'hFFFF_FFC0;
    reg_write(base_address(9, 1'b0), word);
    base_staged = word;
    for (int offset = 0; offset < span; offset++) begin
      base_case = offset % 2;
      staged = base_staged;
      value = random32();
      serial = result_serial;
      if (base_case) reg_issue(1'b1, base_address(9, 1'b1), value);
      else reg_issue(1'b1, REG_ROTATION, 32'(offset + 1));
      while (master_state != MASTER_WAIT) @(master_state);
      wait_clk(offset);
      #0.2;
      pulse_reset(1'b1, 1'b0, 20.0);
      reg_result(serial, word, error, cycles);
      code_model = error ? CODE_OFF : CODE_NONE;
      crossing_error = error;
      kept = peer_base[9];
      written = {value, staged};
      if (base_case && !error) peer_base[9] = written;
      either = base_case && crossing_error;
      base_staged = '0;

      // A BASE_HI write that ends with 0x07 may have reached the table, so the base is then old or new, whole.
      serial = result_serial;
      reg_issue(1'b0, base_address(9, 1'b1), 32'h0);
      reg_result(serial, word, error, cycles);
      if (error) code_model = CODE_OFF;
      else begin
        code_model = CODE_NONE;
        if (word != peer_base[9][63:32] && !(either && word == written[63:32]))
          fail($sformatf("BASE_HI[9] %h right after rst_n, expected %h", word, peer_base[9][63:32]));
      end
      wait_clk_up();
      reg_check(REG_ROTATION, 32'h0);
      reg_read(base_address(9, 1'b1), word);
      reg_read(base_address(9, 1'b0), low);
      if (either && {word, low} == written) peer_base[9] = written;
      if ({word, low} != peer_base[9]) begin
        fail($sformatf("BASE[9] write %h with rst_n falling %0d clk cycles after the request ended with error %0b, and BASE[9] reads %h after the reset (was %h)",
                       written, offset, crossing_error, {word, low}, kept));
        peer_base[9] = {word, low};
      end
      word = random32() & 32'hFFFF_FFC0;
      reg_write(base_address(9, 1'b0), word);
      base_staged = word;
      recover_clock_domain(512);
      quick_pull(1, 128);
    end

    // reg_rst_n, alone and with rst_n, in each reg_clk cycle of a register transfer
    for (int both = 0; both < 2; both++) begin
      for (int offset = 0; offset < span / 4 + 2; offset++) begin
        serial = result_serial;
        reg_issue(1'b1, REG_QUIET_TIME, 32'(100 + offset));
        while (master_state != MASTER_WAIT) @(master_state);
        wait_reg(offset);
        #(0.9 + 0.3 * (offset % 3));
        pulse_reset(both == 1, 1'b1, 20.0);
        reg_result(serial, word, error, cycles);
        code_model = CODE_NONE;
        base_staged = '0;
        reg_check(REG_PWR_CTRL, 32'h0);
        if (both == 1) wait_clk_up();
        word = random32() & 32'hFFFF_FFC0;
        reg_write(base_address(9, 1'b0), word);
        base_staged = word;
        reg_check(base_address(9, 1'b1), peer_base[9][63:32]);
        recover_register_domain(512);
        quick_pull(1, 128);
      end
    end
    check_idle();
    check_credits();
  endtask

  // POWER CYCLE
  task automatic test_power_cycle();
    logic [31:0] value;
    bit          error;
    int          cycles;
    int          serial;
    int          ups;
    int          uid;
    int          released;

    random_start();
    bring_up();
    power_up(64);
    pwr_rise_ns = 1500.0;
    pwr_fall_ns = 1200.0;
    top_up(2048);
    for (int peer = 10; peer < 14; peer++) write_base(peer, random_base());
    write_base(20, random_base());
    write_base(21, random_base());
    latency_min = 100;
    latency_max = 200;

    // drain with reads in flight, and an engine access right behind the command
    for (int peer = 10; peer < 14; peer++) post_peer(peer, 3 * 4096 + 64);
    wait_writes(150, 20000);
    expect_drained = 1'b1;
    reg_write(REG_PWR_CTRL, 32'h0);
    reg_raw(1'b0, REG_CREDITS, 32'h0, value, error, cycles, 1'b1);
    if (error) begin
      if (cycles > 4) fail($sformatf("engine access after the power-down command failed after %0d cycles", cycles));
      code_model = CODE_OFF;
    end else begin
      code_model = CODE_NONE;
    end
    reg_read(REG_STATUS, value);
    if (value[10:8] != 3'(PSTATE_DRAIN)) fail($sformatf("power state %0d while reads drain", value[10:8]));
    reg_expect(1'b0, REG_ENG_STATUS, 32'h0, CODE_OFF);
    teardown = 1'b1;
    wait_power_state(PSTATE_OFF, 40000.0);
    if (expect_drained) fail("pwr_req did not fall after the drain");

    // engine off: base table kept, credits counted
    for (int peer = 10; peer < 14; peer++) begin
      reg_check(base_address(peer, 1'b0), peer_base[peer][31:0]);
      reg_check(base_address(peer, 1'b1), peer_base[peer][63:32]);
    end
    reg_expect(1'b0, REG_CREDITS, 32'h0, CODE_OFF);
    grant_credits(300);
    wait_credits_settled();

    // power-up withdrawn while waiting for pwr_ok, then while settling
    engine_held_off = 1'b1;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_power_state(PSTATE_WAIT_OK, 1000.0);
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_power_state(PSTATE_OFF, 4000.0);
    if (pwr_ok) fail("pwr_ok high after a power-up withdrawn in WAIT_OK");
    reg_write(REG_PWR_SETTLE, 32'd400);
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_power_state(PSTATE_SETTLE, 4000.0);
    reg_write(REG_PWR_CTRL, 32'h0);
    reg_read(REG_STATUS, value);
    if (value[10:8] != 3'(PSTATE_ISOLATE) && value[10:8] != 3'(PSTATE_WAIT_LOW))
      fail($sformatf("power state %0d after a power-up withdrawn in SETTLE", value[10:8]));
    wait_power_state(PSTATE_OFF, 4000.0);
    engine_held_off = 1'b0;
    reg_expect(1'b0, REG_CREDITS, 32'h0, CODE_OFF);

    // quick power-up request right after a power-down
    power_up(64);
    check_credits();
    ups = pwr_up_count;
    reg_write(REG_PWR_CTRL, 32'h0);
    reg_write(REG_PWR_CTRL, 32'h1, 1'b1);
    wait_power_state(PSTATE_ON, 20000.0);
    if (pwr_up_count != ups + 1) fail("quick power-up did not go through a power-down");
    teardown = 1'b0;

    // the quiet time holds claims after power-up
    reg_check(REG_QUIET_TIME, 32'h0000_4000);
    reg_check(REG_ENG_STATUS, 32'h0000_0003);
    check_credits();
    set_quiet(3000);
    latency_min = 20;
    latency_max = 40;
    post_peer(20, 2 * 4096);
    wait_traffic_done(20000);
    check_bytes(20, 2 * 4096);
    for (int peer = 10; peer < 14; peer++) check_bytes(peer, 0);

    // forced power-down with reads in flight and a descriptor waiting at req
    set_quiet(300);
    top_up(4096);
    latency_min = 100;
    latency_max = 200;
    set_ready(0, 3, 0, 80, 40);
    for (int peer = 10; peer < 14; peer++) post_peer(peer, 2 * 4096);
    wait_writes(host_write_count + 100, 20000);
    set_ready(1, 1);
    post_peer(21, 4096);
    `AWAIT(offer_pending, 5000, "a descriptor waiting at req")
    wait_clk(5);
    foreach (response_list[i]) rec_held[response_list[i]] = 1'b1;
    teardown = 1'b1;
    reg_write(REG_PWR_CTRL, 32'h2);
    reg_raw(1'b0, REG_ENG_STATUS, 32'h0, value, error, cycles, 1'b1);
    code_model = error ? CODE_OFF : CODE_NONE;
    wait_power_state(PSTATE_OFF, 40000.0);
    set_ready(0, 0);
    set_ready(1, 0);

    // power-up: refunded credits, old beats dropped during the quiet time
    power_up(300);
    check_credits();
    released = 0;
    foreach (response_list[i]) begin
      uid = response_list[i];
      if (rec_stale[uid] && i % 2 == 0) begin
        rec_held[uid] = 1'b0;
        released++;
      end
    end
    if (released == 0) fail("bench: no read in flight at the forced power-down");
    `AWAIT(released_left() == 0, 20000, "the released old beats to drain")
    wait_clk(50);

    // old beats after claims have restarted, on tags not in use
    post_peer(20, 4096);
    `AWAIT(accept_total > 0 && tags_busy == 1 && !offer_pending && peer_offered[20] == 1, 30000, "the read of peer 20")
    stale_release = 1'b1;
    foreach (response_list[i]) rec_held[response_list[i]] = 1'b0;
    wait_traffic_done(20000);
    `AWAIT(response_list.size() == 0, 20000, "the old beats to drain")
    stale_release = 1'b0;
    check_bytes(20, 4096);
    check_idle();
    check_credits();
  endtask

  // One CREDITS read of an idle engine, with one beat of a tag not in use offered from cycle offset of the read's
  // rsp_ready window. Offset 0 offers it from before the request and offset -1 offers nothing. The beat is
  // withdrawn once rsp_ready is low again, so the next engine access cannot take it.
  task automatic stray_at_access_end(input int offset, input int tag, output int open_cycles, output int taken);
    int          uid;
    int          serial;
    int          start;
    int          low;
    int          rise;
    bit          closed;
    bit          settled;
    logic [31:0] status;

    open_cycles = 0;
    taken = -1;
    uid = -1;

    // idle with the gate closed
    start = cycle;
    low = 0;
    while (low < 32) begin
      @(negedge clk);
      low = rsp_ready ? 0 : low + 1;
      if (cycle - start > 2000) begin
        fail("rsp_ready not low for 32 cycles with the engine idle");
        return;
      end
    end

    if (offset >= 0) begin
      uid = new_record(tag);
      rec_stale[uid] = 1'b1;
      rec_ready[uid] = (offset == 0) ? cycle : cycle + 100000;
      response_list.push_back(uid);
    end

    // engine read, beat held until taken or rsp_ready falls
    serial = result_serial;
    reg_issue(1'b0, REG_CREDITS, '0);
    start = cycle;
    rise = -1;
    closed = 1'b0;
    settled = (uid < 0);
    while (result_serial == serial || !settled) begin
      @(negedge clk);
      if (rsp_ready && !closed) begin
        if (rise < 0) begin
          rise = cycle;
          if (uid >= 0 && offset > 0) rec_ready[uid] = cycle + offset;
        end
        open_cycles++;
      end else if (rise >= 0) begin
        closed = 1'b1;
      end
      if (!settled) begin
        if (rec_next[uid] > 0) begin
          taken = cycle - rise - 1;
          settled = 1'b1;
        end else if (!rsp_ready && (rise >= 0 ? cycle >= rec_ready[uid] : result_serial != serial)) begin
          rec_held[uid] = 1'b1;
          settled = 1'b1;
        end
      end
      if (cycle - start > 2000) begin
        fail("engine read of CREDITS not settled after 2000 cycles");
        break;
      end
    end
    if (!result_error && result_data != 32'(credit_tally()))
      fail($sformatf("CREDITS %0d, bench tally %0d", result_data, credit_tally()));
    if (result_error) fail("CREDITS read failed with the engine on");

    // IDLE long after the beat
    wait_clk(300);
    if (uid >= 0 && taken < 0) remove_response(uid);
    reg_read(REG_ENG_STATUS, status);
    if (verbose)
      $display("%0.1f ns: offset %0d, rsp_ready open %0d cycles, beat taken in cycle %0d, ENG_STATUS %h", $realtime,
               offset, open_cycles, taken, status);
    if (status != 32'h0000_0002)
      fail($sformatf("ENG_STATUS %h 300 cycles after a beat of tag %0d offered from cycle %0d of rsp_ready in an engine read (%0d cycles open, beat %0s), expected 00000002",
                     status, tag, offset, open_cycles, (taken >= 0) ? $sformatf("taken in cycle %0d", taken) : "not taken"));
  endtask

  // STALE BEATS
  task automatic test_stale_beats();
    int uid;
    int tag;
    int stray;
    int dropped;
    int outside [3];
    int window;
    int open_cycles;
    int taken;
    bit hit;

    bring_up();
    power_up(64);
    top_up(2048);
    for (int peer = 0; peer < 4; peer++) write_base(peer, random_base());
    write_base(50, random_base());
    outside[0] = 0;
    outside[1] = 44;
    outside[2] = 511 - tags;

    // beats beyond the tag window while the engine is idle
    dropped = dropped_count;
    foreach (outside[i]) begin
      uid = new_record(tags + outside[i]);
      rec_stale[uid] = 1'b1;
      rec_beats[uid] = 2;
      response_list.push_back(uid);
    end
    wait_clk(300);

    // stray beats on free tags while reads are in flight
    response_hold = 1'b1;
    latency_min = 20;
    latency_max = 60;
    for (int peer = 0; peer < 4; peer++) post_peer(peer, 3 * 4096 - 100 * peer);
    `AWAIT(accept_total >= 6, 5000, "six reads in flight")
    set_cap(0);
    wait_clk(300);
    stray = 0;
    for (int count = 0; count < 40; count++) begin
      tag = random_range(0, tags - 1);
      if (tag_uid[tag] < 0) begin
        uid = new_record(tag);
        rec_stale[uid] = 1'b1;
        rec_beats[uid] = random_range(1, 3);
        response_list.push_back(uid);
        stray += rec_beats[uid];
      end
    end
    for (int count = 0; count < 5; count++) begin
      uid = new_record(random_range(tags, 511));
      rec_stale[uid] = 1'b1;
      rec_beats[uid] = 2;
      response_list.push_back(uid);
      stray += 2;
    end
    stale_release = 1'b1;
    response_window = 6;
    response_hold = 1'b0;
    `AWAIT(tags_busy == 0 && response_list.size() == 0, 20000, "the stray and held beats to drain")
    stale_release = 1'b0;
    if (dropped_count - dropped != stray + 6)
      fail($sformatf("%0d beats dropped, %0d stray beats sent", dropped_count - dropped, stray + 6));
    set_cap(16);
    wait_traffic_done(40000);
    for (int peer = 0; peer < 4; peer++) check_bytes(peer, 3 * 4096 - 100 * peer);

    // three beats of one tag in consecutive cycles
    response_window = 1;
    latency_min = 20;
    latency_max = 20;
    beat_run_longest = 0;
    post_peer(0, 192);
    wait_traffic_done(20000);
    if (beat_run_longest < 3) fail($sformatf("beats of one read accepted %0d cycles in a row with dma_ready high", beat_run_longest));
    check_idle();

    // back-to-back beats of one tag
    response_window = 1;
    latency_min = 5;
    latency_max = 10;
    for (int peer = 0; peer < 3; peer++) post_peer(peer, 2 * 4096 + 64 * peer + 5);
    wait_traffic_done(40000);

    // a response reaching an otherwise idle engine
    latency_min = 3000;
    latency_max = 3000;
    post_peer(50, 4096);
    wait_traffic_done(20000);
    check_bytes(50, 4096);
    check_idle();
    check_credits();

    // one beat at each cycle around the end of an engine read
    credit_per_beat = 1'b0;
    stray_at_access_end(-1, 380, window, taken);
    hit = 1'b0;
    for (int offset = 0; offset <= window + 3; offset++) begin
      stray_at_access_end(offset, 380, open_cycles, taken);
      if (taken == window - 1) hit = 1'b1;
    end
    if (window > 0 && !hit && error_count == 0)
      fail($sformatf("bench: no stray beat taken in the last cycle (%0d) of rsp_ready", window - 1));
    $display("stale_beats: rsp_ready open %0d cycles in an engine read, a stray beat offered at %0d offsets", window,
             window + 4);
    credit_per_beat = 1'b1;
  endtask

  // CREDITS
  task automatic test_credits();
    int start;

    bring_up();
    credit_per_beat = 1'b0;

    // returned while the engine is off
    grant_credits(30);
    wait_credits_settled();
    wait_clk(50);
    grant_credits(25);
    wait_credits_settled();
    power_up(64);
    check_credits();

    // returned in idle gaps with the engine clock gated
    wait_clk(500);
    for (int count = 0; count < 9; count++) begin
      wait_clk(random_range(100, 400));
      grant_credits(5);
    end
    check_credits();
    write_base(1, random_base());
    for (int peer = 2; peer < 8; peer++) write_base(peer, random_base());

    // reads wait for credits and resume when they return
    latency_min = 20;
    latency_max = 40;
    post_peer(1, 3 * 4096);
    wait_clk(600);
    if (peer_offered[1] != 1) fail($sformatf("%0d reads issued with 100 credits", peer_offered[1]));
    `AWAIT(tags_busy == 0 && expected_writes.size() == 0, 5000, "the first read to finish")
    grant_credits(27);
    wait_clk(400);
    if (peer_offered[1] != 1) fail("second read issued with 63 credits");
    check_credits();
    grant_credits(1);
    start = cycle;
    while (peer_offered[1] < 2) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail("issue did not resume 200 cycles after the credits returned");
        break;
      end
    end
    wait_clk(100);
    grant_credits(64);
    wait_traffic_done(20000);
    check_credits();

    // returned in claim cycles
    credit_per_beat = 1'b1;
    credit_delay = 3;
    credit_burst = 1;
    grant_credits(200);
    for (int peer = 2; peer < 8; peer++) post_peer(peer, 3 * 4096 - 64 * peer);
    wait_traffic_done(60000);
    check_credits();

    // single credits in long idle gaps
    credit_per_beat = 1'b0;
    wait_clk(1000);
    for (int count = 0; count < 10; count++) begin
      wait_clk(random_range(200, 500));
      grant_credits(1);
    end
    check_credits();

    // a descriptor waiting at req gives its credits back at isolation
    grant_credits(16);
    check_credits();
    start = credit_tally();
    set_ready(1, 1);
    post_peer(1, 256);
    `AWAIT(offer_pending, 5000, "a descriptor waiting at req")
    check_credits();
    teardown = 1'b1;
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_power_state(PSTATE_OFF, 5000.0);
    set_ready(1, 0);
    power_up(64);
    check_credits();
    if (credit_tally() != start) fail("bench: refund not counted");
    post_peer(1, 1024);
    wait_traffic_done(20000);
    check_credits();

    // the top of the 16-bit counter
    credit_burst = 255;
    credit_per_beat = 1'b1;
    grant_credits(65535 - credit_tally());
    check_credits();
    for (int peer = 2; peer < 4; peer++) post_peer(peer, 2 * 4096 + 1);
    wait_traffic_done(20000);
    check_credits();
    check_idle();
  endtask

  // RUN SELECTION
  // Each run has its own initial block, which keeps every generated routine a moderate size.
  task automatic begin_run(input string name, input real limit_ns);
    test_name = name;
    watchdog_ns = limit_ns;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < name.len(); i++) random_state = (random_state ^ 64'(name.getc(i))) * 64'h0000_0100_0000_01B3;
    if (random_state == '0) random_state = 64'd1;
    start_bench();
  endtask

  initial begin : selection
    string name;
    if (!$value$plusargs("test=%s", name)) name = "";
    case (name)
      "workload", "latency", "registers", "backpressure", "one_peer", "short_reads", "reset_clk", "reset_reg",
      "reset_min", "power_cycle", "stale_beats", "credits": ;
      default: begin
        fail($sformatf("unknown test '%s'", name));
        $finish;
      end
    endcase
  end

  initial if ($test$plusargs("test=workload")) begin
    begin_run("workload", 200000.0);
    test_workload();
    finish_run();
  end

  initial if ($test$plusargs("test=latency")) begin
    begin_run("latency", 200000.0);
    test_latency();
    finish_run();
  end

  initial if ($test$plusargs("test=registers")) begin
    begin_run("registers", 400000.0);
    test_registers();
    finish_run();
  end

  initial if ($test$plusargs("test=backpressure")) begin
    begin_run("backpressure", 200000.0);
    test_backpressure();
    finish_run();
  end

  initial if ($test$plusargs("test=one_peer")) begin
    begin_run("one_peer", 200000.0);
    test_one_peer();
    finish_run();
  end

  initial if ($test$plusargs("test=short_reads")) begin
    begin_run("short_reads", 200000.0);
    test_short_reads();
    finish_run();
  end

  initial if ($test$plusargs("test=reset_clk")) begin
    begin_run("reset_clk", 200000.0);
    test_reset_clk();
    finish_run();
  end

  initial if ($test$plusargs("test=reset_reg")) begin
    begin_run("reset_reg", 200000.0);
    test_reset_reg();
    finish_run();
  end

  initial if ($test$plusargs("test=reset_min")) begin
    begin_run("reset_min", 600000.0);
    test_reset_min();
    finish_run();
  end

  initial if ($test$plusargs("test=power_cycle")) begin
    begin_run("power_cycle", 300000.0);
    test_power_cycle();
    finish_run();
  end

  initial if ($test$plusargs("test=stale_beats")) begin
    begin_run("stale_beats", 200000.0);
    test_stale_beats();
    finish_run();
  end

  initial if ($test$plusargs("test=credits")) begin
    begin_run("credits", 200000.0);
    test_credits();
    finish_run();
  end

endmodule
