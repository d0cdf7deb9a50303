// Cursor macros, read preparation and the one-cycle tag claim that loads the descriptor output register.
module cursor (
  input  wire         clk,
  input  wire         reset_n,
  // HAND-OVER
  input  wire         handover_valid,
  input  wire [7:0]   handover_peer,
  output wire         cursor_room,           // room for one more hand-over
  output wire         next_last,             // the peer's next read is its last, in the cycle after its hand-over
  // BASE TABLE
  output wire         base_read,
  output wire [7:0]   base_peer,
  input  wire [63:0]  base_data,
  // TAG CLAIM
  input  wire         tag_ready,
  input  wire [8:0]   tag_next,
  output wire         tag_claim,
  output wire [7:0]   claim_peer,
  output wire [5:0]   claim_last_beat,
  // TAG MACRO WRITE (the cycle after the claim)
  output reg          store_valid,
  output reg  [8:0]   store_tag,
  output wire [63:0]  store_word,            // bytes in the last beat and destination address bits 63:6
  // CREDITS
  input  wire [15:0]  credit_count,
  output reg  [6:0]   credit_take,
  // REQUESTS
  output reg          req_valid,
  output reg  [127:0] req_desc,
  input  wire         req_ready,
  // POSTING
  input  wire         post_request,
  input  wire [7:0]   post_peer,
  input  wire [57:0]  post_address,
  input  wire [31:0]  post_key,
  input  wire [23:0]  post_length,
  input  wire [15:0]  post_queue_pair,
  output wire         post_grant,
  // POSTED LENGTH PORT (byte_count reads word 2 here)
  input  wire         length_read,
  input  wire [7:0]   length_peer,
  output wire         length_grant,
  output wire [23:0]  length_data,           // valid the cycle after length_grant
  output wire         busy
);

  // MACRO SLOTS
  // A hand-over read has the macros first, then a pending write-back, then a post. Macro 2 is never written back,
  // so it serves the posted-length port in any cycle without a read or a post.
  reg         advance_valid;               // write-back being computed
  reg  [7:0]  advance_peer;
  reg  [57:0] advance_address;
  reg  [31:0] advance_key;
  reg  [23:0] advance_remaining;
  reg         advance_over;
  reg  [2:0]  advance_ones;                // address groups 17:6, 29:18 and 41:30 all ones
  reg         writeback_valid;             // write-back waiting for a free macro cycle
  reg  [7:0]  writeback_peer;
  reg  [57:0] writeback_address;
  reg  [31:0] writeback_key;
  reg  [23:0] writeback_remaining;

  wire        read;
  wire        writeback_write;
  wire        cursor_write;

  assign read = handover_valid;
  assign writeback_write = ~read & writeback_valid;
  assign post_grant = post_request & ~read & ~writeback_valid & ~advance_valid;
  assign length_grant = length_read & ~read & ~post_grant;
  assign cursor_write = writeback_write | post_grant;

  wire [7:0]  cursor_address;
  wire [63:0] address_word;
  wire [63:0] remaining_word;
  wire [7:0]  posted_address;
  wire [63:0] address_read;
  wire [63:0] remaining_read;
  wire [63:0] posted_read;
  wire [43:0] unused_bits;

  assign cursor_address = read ? handover_peer : (writeback_write ? writeback_peer : post_peer);
  assign address_word = {6'd0, writeback_write ? writeback_address : post_address};
  assign remaining_word = writeback_write ? {writeback_key, 8'd0, writeback_remaining} : {post_key, 8'd0, post_length};
  assign posted_address = read ? handover_peer : (post_grant ? post_peer : length_peer);

  sram_256x64 u_cursor_mem0 (
    .clk        (clk),
    .enable     (read | cursor_write),
    .write      (cursor_write),
    .address    (cursor_address),
    .write_data (address_word),
    .read_data  (address_read)
  );

  sram_256x64 u_cursor_mem1 (
    .clk        (clk),
    .enable     (read | cursor_write),
    .write      (cursor_write),
    .address    (cursor_address),
    .write_data (remaining_word),
    .read_data  (remaining_read)
  );

  sram_256x64 u_cursor_mem2 (
    .clk        (clk),
    .enable     (read | post_grant | length_grant),
    .write      (post_grant),
    .address    (posted_address),
    .write_data ({24'd0, post_queue_pair, post_length}),
    .read_data  (posted_read)
  );

  assign length_data = posted_read[23:0];

  // Bases are 64-byte aligned, and the words keep their spare bits at 0.
  assign unused_bits = {base_data[5:0], address_read[63:58], remaining_read[31:24], posted_read[63:40]};
  assign base_read = handover_valid;
  assign base_peer = handover_peer;

  // CAPTURE
  // Macro data is valid only in the cycle after the read. A write-back that is still pending was not in the macro
  // when it was read, so its value replaces the stale words. Only the waiting write-back can be pending here,
  // since captures are two cycles apart. The match is decided in the read cycle against the write-back that the
  // capture cycle will hold, so the capture starts from a flop. No write-back reaches the macros in a read cycle.
  reg         capture_valid;
  reg  [7:0]  capture_peer;
  reg         forward;

  always @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_peer <= 8'd0;
      forward <= 1'b0;
    end else begin
      capture_valid <= read;
      capture_peer <= handover_peer;
      forward <= advance_valid ? (advance_peer == handover_peer) : (writeback_valid & (writeback_peer == handover_peer));
    end
  end

  wire [57:0] address_now;
  wire [31:0] key_now;
  wire [23:0] remaining_now;
  wire        over;
  wire [12:0] length_now;
  wire [5:0]  last_beat_now;
  wire        read_last;
  wire        pending_last;

  assign address_now = forward ? writeback_address : address_read[57:0];
  assign key_now = remaining_read[63:32];
  assign remaining_now = forward ? writeback_remaining : remaining_read[23:0];

  assign over = (remaining_now[23:13] != 11'd0) | (remaining_now[12] & (remaining_now[11:0] != 12'd0));
  assign length_now = over ? 13'd4096 : remaining_now[12:0];
  assign last_beat_now = over ? 6'd63 : remaining_now[11:6] - {5'd0, remaining_now[5:0] == 6'd0};

  // next_last fans out to every peer of the scheduler, so the forward select comes last.
  assign read_last = (remaining_read[23:14] == 10'd0) & (~remaining_read[13] | (remaining_read[12:0] == 13'd0));
  assign pending_last = (writeback_remaining[23:14] == 10'd0)
                      & (~writeback_remaining[13] | (writeback_remaining[12:0] == 13'd0));
  assign next_last = forward ? pending_last : read_last;

  // WRITE-BACK
  // The next cursor is computed a cycle after the capture. The 52-bit increment is cut into four groups whose
  // carries come from all-ones flags taken at the capture, so no carry chain is longer than 16 bits. The write then
  // waits for the first cycle without a hand-over read, which comes before the next write-back is ready.
  wire [51:0] address_step;

  assign address_step[11:0] = advance_address[17:6] + 12'd1;
  assign address_step[23:12] = advance_address[29:18] + {11'd0, advance_ones[0]};
  assign address_step[35:24] = advance_address[41:30] + {11'd0, &advance_ones[1:0]};
  assign address_step[51:36] = advance_address[57:42] + {15'd0, &advance_ones[2:0]};

  always @(posedge clk) begin
    if (!reset_n) begin
      advance_valid <= 1'b0;
      advance_peer <= 8'd0;
      advance_address <= 58'd0;
      advance_key <= 32'd0;
      advance_remaining <= 24'd0;
      advance_over <= 1'b0;
      advance_ones <= 3'd0;
    end else begin
      advance_valid <= capture_valid;
      if (capture_valid) begin
        advance_peer <= capture_peer;
        advance_address <= address_now;
        advance_key <= key_now;
        advance_remaining <= remaining_now;
        advance_over <= over;
        advance_ones <= {&address_now[41:30], &address_now[29:18], &address_now[17:6]};
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      writeback_peer <= 8'd0;
      writeback_address <= 58'd0;
      writeback_key <= 32'd0;
      writeback_remaining <= 24'd0;
    end else if (advance_valid) begin
      writeback_valid <= 1'b1;
      writeback_peer <= advance_peer;
      writeback_address <= {address_step, advance_address[5:0]};
      writeback_key <= advance_key;
      writeback_remaining <= advance_over ? {advance_remaining[23:12] - 12'd1, advance_remaining[11:0]} : 24'd0;
    end else if (writeback_write) begin
      writeback_valid <= 1'b0;
    end
  end

  // PREPARED READS
  // Two entries: the head waits for its claim, the queued entry takes a read captured meanwhile.
  reg         head_valid;
  reg  [7:0]  head_peer;
  reg  [57:0] head_address;
  reg  [31:0] head_key;
  reg  [15:0] head_queue_pair;
  reg  [12:0] head_length;
  reg  [5:0]  head_last_beat;
  reg  [11:0] head_posted_chunks;
  reg  [11:0] head_remaining_chunks;
  reg  [57:0] head_base;
  reg  [1:0]  head_base_ones;              // base groups 29:18 and 41:30 all ones

  reg         queued_valid;
  reg  [7:0]  queued_peer;
  reg  [57:0] queued_address;
  reg  [31:0] queued_key;
  reg  [15:0] queued_queue_pair;
  reg  [12:0] queued_length;
  reg  [5:0]  queued_last_beat;
  reg  [11:0] queued_posted_chunks;
  reg  [11:0] queued_remaining_chunks;
  reg  [57:0] queued_base;
  reg  [1:0]  queued_base_ones;

  wire [1:0]  base_ones;
  wire        claim;
  wire        credit_enough;
  wire        head_from_capture;
  wire        head_from_queued;
  wire        queued_from_capture;

  assign base_ones = {&base_data[47:36], &base_data[35:24]};
  assign credit_enough = credit_count > {10'd0, head_last_beat};
  assign claim = head_valid & tag_ready & credit_enough & ~req_valid;

  assign head_from_capture = capture_valid & (~head_valid | (claim & ~queued_valid));
  assign head_from_queued = claim & queued_valid;
  assign queued_from_capture = capture_valid & ~head_from_capture;

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_peer <= 8'd0;
      head_address <= 58'd0;
      head_key <= 32'd0;
      head_queue_pair <= 16'd0;
      head_length <= 13'd0;
      head_last_beat <= 6'd0;
      head_posted_chunks <= 12'd0;
      head_remaining_chunks <= 12'd0;
      head_base <= 58'd0;
      head_base_ones <= 2'd0;
    end else if (head_from_capture) begin
      head_valid <= 1'b1;
      head_peer <= capture_peer;
      head_address <= address_now;
      head_key <= key_now;
      head_queue_pair <= posted_read[39:24];
      head_length <= length_now;
      head_last_beat <= last_beat_now;
      head_posted_chunks <= posted_read[23:12];
      head_remaining_chunks <= remaining_now[23:12];
      head_base <= base_data[63:6];
      head_base_ones <= base_ones;
    end else if (head_from_queued) begin
      head_valid <= 1'b1;
      head_peer <= queued_peer;
      head_address <= queued_address;
      head_key <= queued_key;
      head_queue_pair <= queued_queue_pair;
      head_length <= queued_length;
      head_last_beat <= queued_last_beat;
      head_posted_chunks <= queued_posted_chunks;
      head_remaining_chunks <= queued_remaining_chunks;
      head_base <= queued_base;
      head_base_ones <= queued_base_ones;
    end else if (claim) begin
      head_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      queued_valid <= 1'b0;
      queued_peer <= 8'd0;
      queued_address <= 58'd0;
      queued_key <= 32'd0;
      queued_queue_pair <= 16'd0;
      queued_length <= 13'd0;
      queued_last_beat <= 6'd0;
      queued_posted_chunks <= 12'd0;
      queued_remaining_chunks <= 12'd0;
      queued_base <= 58'd0;
      queued_base_ones <= 2'd0;
    end else if (queued_from_capture) begin
      queued_valid <= 1'b1;
      queued_peer <= capture_peer;
      queued_address <= address_now;
      queued_key <= key_now;
      queued_queue_pair <= posted_read[39:24];
      queued_length <= length_now;
      queued_last_beat <= last_beat_now;
      queued_posted_chunks <= posted_read[23:12];
      queued_remaining_chunks <= remaining_now[23:12];
      queued_base <= base_data[63:6];
      queued_base_ones <= base_ones;
    end else if (claim) begin
      queued_valid <= 1'b0;
    end
  end

  // The search looks one hand-over ahead, so it may start only while at most one read is held.
  assign cursor_room = ~(head_valid & (capture_valid | queued_valid));

  // CLAIM
  assign tag_claim = claim;
  assign claim_peer = head_peer;
  assign claim_last_beat = head_last_beat;

  // DESTINATION
  // The tag macro is written in the cycle after the claim. The descriptor leaves at the end of that cycle at the
  // earliest, so no response reads the tag before its write. Every read but the last is 4 KiB, so posted minus
  // remaining is the chunk offset. The claim cycle adds it to base bits 17:6, and the write cycle carries into the
  // upper groups.
  wire [12:0] destination_low;
  reg  [57:0] store_base;                  // base with bits 17:6 already summed
  reg         store_carry;
  reg  [1:0]  store_ones;
  reg  [5:0]  store_tail;
  wire        carry_upper;
  wire        carry_top;
  wire [39:0] destination_high;

  assign destination_low = {1'b0, head_base[17:6]} + {1'b0, head_posted_chunks} - {1'b0, head_remaining_chunks};

  always @(posedge clk) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
      store_tag <= 9'd0;
      store_base <= 58'd0;
      store_carry <= 1'b0;
      store_ones <= 2'd0;
      store_tail <= 6'd0;
    end else begin
      store_valid <= claim;
      store_tag <= tag_next;
      store_base <= {head_base[57:18], destination_low[11:0], head_base[5:0]};
      store_carry <= destination_low[12];
      store_ones <= head_base_ones;
      store_tail <= head_length[5:0];
    end
  end

  assign carry_upper = store_carry & store_ones[0];
  assign carry_top = carry_upper & store_ones[1];
  assign destination_high[11:0] = store_base[29:18] + {11'd0, store_carry};
  assign destination_high[23:12] = store_base[41:30] + {11'd0, carry_upper};
  assign destination_high[39:24] = store_base[57:42] + {15'd0, carry_top};
  assign store_word = {store_tail, destination_high, store_base[17:0]};

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_take <= 7'd0;
    end else begin
      credit_take <= claim ? {1'b0, head_last_beat} + 7'd1 : 7'd0;
    end
  end

  // DESCRIPTOR OUTPUT
  // A claim needs the output register empty. A descriptor being accepted does not count as empty, which keeps
  // req_ready out of the claim. Claims are then at least two cycles apart, so the credit counter has taken the
  // last claim's beats before the next.
  always @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      req_desc <= 128'd0;
    end else if (claim) begin
      req_valid <= 1'b1;
      req_desc <= {tag_next, head_length, head_queue_pair, head_key, head_address};
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  assign busy = handover_valid | capture_valid | advance_valid | writeback_valid | head_valid | req_valid;

endmodule
