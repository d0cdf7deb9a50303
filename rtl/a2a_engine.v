// The switched engine: issue path, response path and engine registers.
module a2a_engine #(
  parameter TAGS = 256                       // tag window, 128 to 384 in steps of 128
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  // RESPONSES
  input  wire         rsp_valid,
  input  wire [31:0]  rsp_hdr,
  input  wire [511:0] rsp_data,
  output wire         rsp_ready,
  // HOST WRITES
  output wire         dma_valid,
  output wire [63:0]  dma_addr,
  output wire [511:0] dma_data,
  output wire [63:0]  dma_be,
  input  wire         dma_ready,
  // REQUESTS
  output wire         req_valid,
  output wire [127:0] req_desc,
  input  wire         req_ready,
  // COMPLETIONS
  output wire         cpl_valid,
  output wire [31:0]  cpl_data,
  input  wire         cpl_ready,
  // CREDITS
  input  wire [15:0]  credit_count,
  output wire [6:0]   credit_take,
  // BASE TABLE
  output wire         base_read,
  output wire [7:0]   base_peer,
  input  wire [63:0]  base_data,
  // REGISTER ACCESS
  input  wire         ereg_req,
  input  wire         ereg_write,
  input  wire [13:0]  ereg_addr,
  input  wire [31:0]  ereg_wdata,
  output wire         ereg_ack,
  output wire [31:0]  ereg_rdata,
  // POWER SEQUENCING
  input  wire         stop,
  input  wire         rsp_open,          // rsp_ready reaches the pin: clamps open and root gate enabled
  output reg          busy,
  output reg          idle
);

  // CONFIGURATION AND POSTING
  wire [8:0]   peer_count;
  wire [7:0]   rotation;
  wire         rotation_load;
  wire [7:0]   inflight_cap;
  wire [15:0]  quiet_time;
  wire [7:0]   post_peer;
  wire [57:0]  post_address;
  wire [31:0]  post_key;
  wire [23:0]  post_length;
  wire [15:0]  post_queue_pair;
  wire         post_active;
  wire         post_request;
  wire         post_grant;
  wire         activate;
  wire         activate_last;
  wire         count_request;
  wire         count_clear;
  wire [7:0]   count_peer;
  wire         count_grant;
  wire [23:0]  count_data;
  wire [8:0]   active_peers;

  // ISSUE PATH
  wire         cursor_room;
  wire         handover_valid;
  wire [7:0]   handover_peer;
  wire         next_last;
  wire         length_read;
  wire [7:0]   length_peer;
  wire         length_grant;
  wire [23:0]  length_data;
  wire         complete;
  wire [7:0]   complete_peer;
  wire         cursor_busy;
  wire         count_busy;

  // TAGS
  wire         tag_ready;
  wire [8:0]   tag_next;
  wire         tag_claim;
  wire [7:0]   claim_peer;
  wire [5:0]   claim_last_beat;
  wire         store_valid;
  wire [8:0]   store_tag;
  wire [63:0]  store_word;
  wire         quiet;
  wire [8:0]   tags_in_use;

  // RESPONSE PATH
  wire         lookup_valid;
  wire [8:0]   lookup_tag;
  wire         lookup_active;
  wire [5:0]   lookup_count;
  wire [5:0]   lookup_last_beat;
  wire [7:0]   lookup_peer;
  wire [57:0]  lookup_dest;
  wire [5:0]   lookup_tail;
  wire         beat_write;
  wire         beat_free;
  wire [8:0]   beat_tag;
  wire [5:0]   beat_count_next;
  wire         read_done;
  wire [7:0]   read_done_peer;
  wire         write_valid;
  wire [511:0] write_data;
  wire [57:0]  write_addr;
  wire [5:0]   write_be_count;
  wire         write_last;
  wire [7:0]   write_peer;
  wire [5:0]   write_count;
  wire [7:0]   stage_count;
  wire         quiet_cycle;
  wire         pipe_empty;
  wire         response_empty;
  wire         update_valid;
  wire [7:0]   update_peer;
  wire         update_short;
  wire         update_ready;
  wire         hold_responses;

  // RESET COPIES
  // The engine reset is registered once more in each region, so that no reset net runs from the always-on control
  // to every clock-gate enable. All copies take the same edge, so the engine leaves reset one cycle after the
  // always-on side releases it, and enters it one engine clock edge after it is asserted.
  localparam UNITS        = 8;
  localparam PEER_GROUPS  = 32;              // 8 peers each
  localparam TAG_GROUPS   = TAGS / 8;
  localparam SLICES       = 17;              // 32 bits of the spare and output registers each, and their side fields
  localparam ENTRY_GROUPS = 8;               // 16 staging sideband entries each

  localparam CONTROL    = 0;                 // engine registers, busy and idle
  localparam SCHED      = 1;
  localparam CURSOR     = 2;
  localparam TAG_ALLOC  = 3;
  localparam TAG_TABLE  = 4;
  localparam RSP_PIPE   = 5;
  localparam STAGE_BUF  = 6;
  localparam BYTE_COUNT = 7;

  wire [UNITS-1:0]        unit_reset_n;
  wire [PEER_GROUPS-1:0]  peer_reset_n;
  wire [TAG_GROUPS-1:0]   tag_reset_n;
  wire [SLICES-1:0]       slice_reset_n;
  wire [ENTRY_GROUPS-1:0] entry_reset_n;

  reset_copy #(
    .COPIES (UNITS)
  ) u_unit_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (unit_reset_n)
  );

  reset_copy #(
    .COPIES (PEER_GROUPS)
  ) u_peer_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (peer_reset_n)
  );

  reset_copy #(
    .COPIES (TAG_GROUPS)
  ) u_tag_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (tag_reset_n)
  );

  reset_copy #(
    .COPIES (SLICES)
  ) u_slice_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (slice_reset_n)
  );

  reset_copy #(
    .COPIES (ENTRY_GROUPS)
  ) u_entry_reset (
    .clk         (clk),
    .reset_in_n  (reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (entry_reset_n)
  );

  // ENGINE REGISTERS
  eng_regs u_eng_regs (
    .clk             (clk),
    .reset_n         (unit_reset_n[CONTROL]),
    .ereg_req        (ereg_req),
    .ereg_write      (ereg_write),
    .ereg_addr       (ereg_addr),
    .ereg_wdata      (ereg_wdata),
    .ereg_ack        (ereg_ack),
    .ereg_rdata      (ereg_rdata),
    .peer_count      (peer_count),
    .rotation        (rotation),
    .rotation_load   (rotation_load),
    .inflight_cap    (inflight_cap),
    .quiet_time      (quiet_time),
    .quiet           (quiet),
    .idle            (idle),
    .stop            (stop),
    .tags_in_use     (tags_in_use),
    .active_peers    (active_peers),
    .credit_count    (credit_count),
    .post_peer       (post_peer),
    .post_address    (post_address),
    .post_key        (post_key),
    .post_length     (post_length),
    .post_queue_pair (post_queue_pair),
    .post_active     (post_active),
    .post_request    (post_request),
    .post_grant      (post_grant),
    .activate        (activate),
    .activate_last   (activate_last),
    .count_request   (count_request),
    .count_clear     (count_clear),
    .count_peer      (count_peer),
    .count_grant     (count_grant),
    .count_data      (count_data)
  );

  // ISSUE PATH
  sched u_sched (
    .clk             (clk),
    .reset_n         (unit_reset_n[SCHED]),
    .peer_reset_n    (peer_reset_n),
    .scan_en         (scan_en),
    .peer_count      (peer_count),
    .inflight_cap    (inflight_cap),
    .rotation        (rotation),
    .rotation_load   (rotation_load),
    .stop            (stop),
    .hold            (post_request),
    .query_peer      (post_peer),
    .query_active    (post_active),
    .activate        (activate),
    .activate_peer   (post_peer),
    .activate_last   (activate_last),
    .complete        (complete),
    .complete_peer   (complete_peer),
    .active_peers    (active_peers),
    .cursor_room     (cursor_room),
    .handover_valid  (handover_valid),
    .handover_peer   (handover_peer),
    .next_last       (next_last),
    .read_done       (read_done),
    .read_done_peer  (read_done_peer)
  );

  cursor u_cursor (
    .clk             (clk),
    .reset_n         (unit_reset_n[CURSOR]),
    .handover_valid  (handover_valid),
    .handover_peer   (handover_peer),
    .cursor_room     (cursor_room),
    .next_last       (next_last),
    .base_read       (base_read),
    .base_peer       (base_peer),
    .base_data       (base_data),
    .tag_ready       (tag_ready),
    .tag_next        (tag_next),
    .tag_claim       (tag_claim),
    .claim_peer      (claim_peer),
    .claim_last_beat (claim_last_beat),
    .store_valid     (store_valid),
    .store_tag       (store_tag),
    .store_word      (store_word),
    .credit_count    (credit_count),
    .credit_take     (credit_take),
    .req_valid       (req_valid),
    .req_desc        (req_desc),
    .req_ready       (req_ready),
    .post_request    (post_request),
    .post_peer       (post_peer),
    .post_address    (post_address),
    .post_key        (post_key),
    .post_length     (post_length),
    .post_queue_pair (post_queue_pair),
    .post_grant      (post_grant),
    .length_read     (length_read),
    .length_peer     (length_peer),
    .length_grant    (length_grant),
    .length_data     (length_data),
    .busy            (cursor_busy)
  );

  // TAGS
  tag_alloc #(
    .TAGS (TAGS)
  ) u_tag_alloc (
    .clk         (clk),
    .reset_n     (unit_reset_n[TAG_ALLOC]),
    .tag_claim   (tag_claim),
    .tag_ready   (tag_ready),
    .tag_next    (tag_next),
    .beat_free   (beat_free),
    .beat_tag    (beat_tag),
    .quiet_cycle (quiet_cycle),
    .quiet_time  (quiet_time),
    .quiet       (quiet),
    .tags_in_use (tags_in_use)
  );

  tag_table #(
    .TAGS (TAGS)
  ) u_tag_table (
    .clk              (clk),
    .reset_n          (unit_reset_n[TAG_TABLE]),
    .tag_reset_n      (tag_reset_n),
    .scan_en          (scan_en),
    .tag_claim        (tag_claim),
    .tag_next         (tag_next),
    .claim_peer       (claim_peer),
    .claim_last_beat  (claim_last_beat),
    .store_valid      (store_valid),
    .store_tag        (store_tag),
    .store_word       (store_word),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_active    (lookup_active),
    .lookup_count     (lookup_count),
    .lookup_last_beat (lookup_last_beat),
    .lookup_peer      (lookup_peer),
    .lookup_dest      (lookup_dest),
    .lookup_tail      (lookup_tail),
    .beat_write       (beat_write),
    .beat_free        (beat_free),
    .beat_tag         (beat_tag),
    .beat_count_next  (beat_count_next)
  );

  // RESPONSE PATH
  rsp_pipe u_rsp_pipe (
    .clk              (clk),
    .reset_n          (unit_reset_n[RSP_PIPE]),
    .scan_en          (scan_en),
    .rsp_valid        (rsp_valid),
    .rsp_hdr          (rsp_hdr),
    .rsp_data         (rsp_data),
    .rsp_ready        (rsp_ready),
    .hold_responses   (hold_responses),
    .rsp_open         (rsp_open),
    .stage_count      (stage_count),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_active    (lookup_active),
    .lookup_count     (lookup_count),
    .lookup_last_beat (lookup_last_beat),
    .lookup_peer      (lookup_peer),
    .lookup_dest      (lookup_dest),
    .lookup_tail      (lookup_tail),
    .beat_write       (beat_write),
    .beat_free        (beat_free),
    .beat_tag         (beat_tag),
    .beat_count_next  (beat_count_next),
    .read_done        (read_done),
    .read_done_peer   (read_done_peer),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_addr       (write_addr),
    .write_be_count   (write_be_count),
    .write_last       (write_last),
    .write_peer       (write_peer),
    .write_count      (write_count),
    .quiet_cycle      (quiet_cycle),
    .pipe_empty       (pipe_empty)
  );

  stage_buf u_stage_buf (
    .clk            (clk),
    .reset_n        (unit_reset_n[STAGE_BUF]),
    .slice_reset_n  (slice_reset_n),
    .entry_reset_n  (entry_reset_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_addr     (write_addr),
    .write_be_count (write_be_count),
    .write_last     (write_last),
    .write_peer     (write_peer),
    .write_count    (write_count),
    .stage_count    (stage_count),
    .dma_valid      (dma_valid),
    .dma_addr       (dma_addr),
    .dma_data       (dma_data),
    .dma_be         (dma_be),
    .dma_ready      (dma_ready),
    .update_valid   (update_valid),
    .update_peer    (update_peer),
    .update_short   (update_short),
    .update_ready   (update_ready),
    .pipe_empty     (pipe_empty),
    .response_empty (response_empty)
  );

  byte_count #(
    .TAGS (TAGS)
  ) u_byte_count (
    .clk            (clk),
    .reset_n        (unit_reset_n[BYTE_COUNT]),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_peer    (update_peer),
    .update_short   (update_short),
    .update_ready   (update_ready),
    .hold_responses (hold_responses),
    .length_read    (length_read),
    .length_peer    (length_peer),
    .length_grant   (length_grant),
    .length_data    (length_data),
    .access_request (count_request),
    .access_clear   (count_clear),
    .access_peer    (count_peer),
    .access_grant   (count_grant),
    .access_data    (count_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .complete       (complete),
    .complete_peer  (complete_peer),
    .busy           (count_busy)
  );

  // POWER SEQUENCING
  // Active peers keep the clock running but do not stop a drain, so idle leaves them out.
  wire tags_free;

  assign tags_free = tags_in_use == 9'd0;

  always @(posedge clk) begin
    if (!unit_reset_n[CONTROL]) begin
      busy <= 1'b0;
      idle <= 1'b0;
    end else begin
      busy <= quiet | (active_peers != 9'd0) | ~tags_free | cursor_busy | ~response_empty | count_busy;
      idle <= tags_free & ~cursor_busy & response_empty & ~count_busy;
    end
  end

endmodule
