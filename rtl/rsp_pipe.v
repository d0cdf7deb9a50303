// Response pipeline from the west input registers to the staging write.
module rsp_pipe (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // RESPONSES
  input  wire         rsp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0]  rsp_hdr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [511:0] rsp_data,
  output reg          rsp_ready,

  // FLOW CONTROL
  input  wire         hold_responses,
  input  wire [7:0]   stage_count,

  // TAG LOOKUP
  output wire         lookup_valid,
  output wire [8:0]   lookup_tag,
  input  wire         lookup_active,
  input  wire [5:0]   lookup_count,
  input  wire [5:0]   lookup_last_beat,
  input  wire [7:0]   lookup_peer,
  input  wire [57:0]  lookup_dest,
  input  wire [5:0]   lookup_tail,

  // TAG UPDATE
  output wire         beat_write,
  output wire         beat_free,
  output wire [8:0]   beat_tag,
  output wire [5:0]   beat_count_next,
  output wire         read_done,
  output wire [7:0]   read_done_peer,

  // STAGING WRITE
  output reg          write_valid,
  output reg  [511:0] write_data,
  output reg  [57:0]  write_addr,
  output reg  [5:0]   write_be_count,    // bytes in the beat modulo 64
  output reg          write_last,
  output reg  [7:0]   write_peer,
  output reg  [5:0]   write_count,       // beat index within the read

  // STATUS
  input  wire         rsp_open,          // clamps open and root gate enabled, so rsp_ready reaches the pin
  output reg          quiet_cycle,       // last cycle had rsp_ready high at the pin and no beat
  output reg          pipe_empty
);

  // READY
  // rsp_ready stays high only while five staging entries are free, one for each beat in R0, R1 and R2, one for the
  // beat taken in this cycle and one for the beat that the registered ready still admits next cycle. R0 to R2 never
  // stall, so no skid buffer is needed behind R0.
  localparam STAGE_ENTRIES = 128;
  localparam READY_RESERVE = 5;
  localparam [7:0] READY_MARK = STAGE_ENTRIES - READY_RESERVE;

  wire ready_next = ~hold_responses & (stage_count <= READY_MARK);
  wire accept     = rsp_valid & rsp_ready;

  always @(posedge clk) begin
    if (!reset_n) begin
      rsp_ready   <= 1'b0;
      quiet_cycle <= 1'b0;
    end else begin
      rsp_ready   <= ready_next;
      quiet_cycle <= rsp_ready & rsp_open & ~rsp_valid;
    end
  end

  // R0 INPUT REGISTERS
  // rsp_hdr[31:9] is reserved and not read, because the engine counts the beats of each tag itself.
  reg         r0_valid;
  reg [8:0]   r0_tag;
  reg [511:0] r0_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      r0_valid <= 1'b0;
      r0_tag   <= 9'd0;
      r0_data  <= 512'd0;
    end else begin
      r0_valid <= accept;
      r0_tag   <= rsp_hdr[8:0];
      r0_data  <= rsp_data;
    end
  end

  // R1 TAG STATE READ
  // A beat right behind one of the same tag takes that beat's state from R1 instead of the flops, which R2 has
  // not yet written. Only an active R1 beat forwards, since a claim may have written the flops behind a dropped one.
  reg         r1_active;
  reg         r1_last;
  reg [8:0]   r1_tag;
  reg [5:0]   r1_count;
  reg [5:0]   r1_count_next;
  reg [7:0]   r1_peer;
  reg [511:0] r1_data;

  wire       bypass        = r1_active & (r1_tag == r0_tag);
  wire       select_active = bypass ? ~r1_last : lookup_active;
  wire [5:0] select_count  = bypass ? r1_count_next : lookup_count;
  wire       select_last   = select_count == lookup_last_beat;
  wire       r1_clk;

  assign lookup_valid = r0_valid;
  assign lookup_tag   = r0_tag;

  always @(posedge clk) begin
    if (!reset_n) begin
      r1_active     <= 1'b0;
      r1_last       <= 1'b0;
      r1_tag        <= 9'd0;
      r1_count      <= 6'd0;
      r1_count_next <= 6'd0;
      r1_peer       <= 8'd0;
    end else begin
      r1_active     <= r0_valid & select_active;
      r1_last       <= r0_valid & select_active & select_last;
      r1_tag        <= r0_tag;
      r1_count      <= select_count;
      r1_count_next <= select_count + 6'd1;
      r1_peer       <= lookup_peer;
    end
  end

  cell_icg u_r1_gate (
    .clk         (clk),
    .enable      (r0_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always @(posedge r1_clk) begin
    if (!reset_n) begin
      r1_data <= 512'd0;
    end else begin
      r1_data <= r0_data;
    end
  end

  // R2 ADDRESS, BYTE ENABLES, COUNT WRITE-BACK
  wire        r2_clk;
  wire [57:0] beat_addr;

  beat_address u_beat_address (
    .dest (lookup_dest),
    .beat (r1_count),
    .addr (beat_addr)
  );

  assign beat_write      = r1_active;
  assign beat_free       = r1_last;
  assign beat_tag        = r1_tag;
  assign beat_count_next = r1_last ? 6'd0 : r1_count_next;
  assign read_done       = r1_last;
  assign read_done_peer  = r1_peer;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= r1_active;
    end
  end

  cell_icg u_r2_gate (
    .clk         (clk),
    .enable      (r1_active | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always @(posedge r2_clk) begin
    if (!reset_n) begin
      write_data     <= 512'd0;
      write_addr     <= 58'd0;
      write_be_count <= 6'd0;
      write_last     <= 1'b0;
      write_peer     <= 8'd0;
      write_count    <= 6'd0;
    end else begin
      write_data     <= r1_data;
      write_addr     <= beat_addr;
      write_be_count <= r1_last ? lookup_tail : 6'd0;
      write_last     <= r1_last;
      write_peer     <= r1_peer;
      write_count    <= r1_count;
    end
  end

  // EMPTY
  always @(posedge clk) begin
    if (!reset_n) begin
      pipe_empty <= 1'b1;
    end else begin
      pipe_empty <= ~(accept | r0_valid | r1_active);
    end
  end

endmodule
