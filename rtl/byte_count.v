// Per-peer bytes placed, the update queue and the completion FIFO.
module byte_count #(
  parameter TAGS = 128                       // tag window of the engine, 128 to 384
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  // UPDATES
  input  wire        update_valid,
  input  wire [7:0]  update_peer,
  input  wire        update_short,           // the read was shorter than 4 KiB, so it was its peer's last
  output wire        update_ready,
  output reg         hold_responses,
  // POSTED LENGTH PORT
  output wire        length_read,
  output wire [7:0]  length_peer,
  input  wire        length_grant,
  input  wire [23:0] length_data,
  // REGISTER ACCESS
  input  wire        access_request,
  input  wire        access_clear,           // zero the count at a post, else read it
  input  wire [7:0]  access_peer,
  output wire        access_grant,
  output wire [23:0] access_data,            // valid the cycle after access_grant
  // COMPLETIONS
  output wire        cpl_valid,
  output wire [31:0] cpl_data,
  input  wire        cpl_ready,
  output wire        complete,
  output wire [7:0]  complete_peer,
  output wire        busy
);

  // SIZES
  // The ends of reads of different tags can come on consecutive cycles while updates leave one per two cycles, so
  // reads of two beats or more can leave TAGS / 2 + 2 updates waiting. The other entries cover register accesses,
  // which take the count macro for a cycle. The hold mark is one short of full: the hold is registered here and in
  // rsp_pipe, so rsp_ready falls two cycles later, by when at most one more entry has filled. A full queue only holds
  // the drain, so the depth sets throughput and not safety.
  // Completions enter at most one per two cycles and leave one per cycle, so two entries never fill while cpl_ready
  // is high, and four ride out short cpl_ready stalls. An update starts only while the FIFO has a place for its
  // completion, counting the one about to enter, so a full FIFO stops the updates and then the drain. Its hold mark
  // is three entries for the same two-cycle reason.
  localparam QUEUE_DEPTH = TAGS / 2 + 8;
  localparam QUEUE_MARK = QUEUE_DEPTH - 1;
  localparam POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam [POINTER_BITS-1:0] LAST_ENTRY = QUEUE_DEPTH - 1;
  localparam [COUNT_BITS-1:0] FULL_COUNT = QUEUE_DEPTH;
  localparam [COUNT_BITS-1:0] MARK_COUNT = QUEUE_MARK;
  localparam FIFO_DEPTH = 4;
  localparam FIFO_MARK = 3;

  // ARRIVAL
  reg                       arrival_valid;
  reg  [7:0]                arrival_peer;
  reg                       arrival_short;

  // UPDATE QUEUE
  reg  [POINTER_BITS-1:0]   write_pointer;
  reg  [POINTER_BITS-1:0]   read_pointer;
  reg  [COUNT_BITS-1:0]     queue_count;
  wire [9*QUEUE_DEPTH-1:0]  queue_words;
  wire                      queue_full;
  wire                      head_valid;
  wire [7:0]                head_peer;
  wire                      head_short;
  wire                      push;

  // POSTED LENGTH OF THE HEAD
  reg                       posted_arriving; // the head's posted length is on length_data in this cycle
  reg                       posted_stored;   // the head's posted length is in posted_store
  reg  [23:0]               posted_store;

  reg                       write_valid;     // count write this cycle
  reg  [7:0]                write_peer;
  reg                       write_short;
  reg                       write_stored;    // the posted length of the write is in posted_store, else on length_data
  reg                       ended_valid;     // completion enters the FIFO this cycle
  reg  [7:0]                ended_peer;
  reg  [23:0]               ended_bytes;
  reg  [FIFO_DEPTH-1:0]     fifo_valid;
  reg  [32*FIFO_DEPTH-1:0]  fifo_data;

  wire                      fifo_room;
  wire                      start;

  // The completion of an update enters two cycles after its start, so a place must be left for it after the
  // FIFO entries and a completion that enters now. Pops are not counted.
  assign fifo_room = ~fifo_valid[FIFO_DEPTH-1] & ~(fifo_valid[FIFO_DEPTH-2] & ended_valid);

  assign queue_full = queue_count == FULL_COUNT;
  assign head_valid = queue_count != {COUNT_BITS{1'b0}};
  assign push = arrival_valid & ~queue_full;
  assign update_ready = ~arrival_valid | ~queue_full;

  always @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      arrival_peer <= 8'd0;
      arrival_short <= 1'b0;
    end else if (update_valid & update_ready) begin
      arrival_valid <= 1'b1;
      arrival_peer <= update_peer;
      arrival_short <= update_short;
    end else if (push) begin
      arrival_valid <= 1'b0;
    end
  end

  // Reset reaches the gated entries through this shared word, because every gate opens while reset_n is low.
  wire [8:0] entry_word = reset_n ? {arrival_short, arrival_peer} : 9'd0;

  genvar entry;

  generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
      localparam [POINTER_BITS-1:0] ENTRY_ID = entry;

      wire      entry_clk;
      reg [8:0] word;

      cell_icg u_entry_gate (
        .clk         (clk),
        .enable      ((push & (write_pointer == ENTRY_ID)) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= entry_word;
      end

      assign queue_words[9*entry +: 9] = word;
    end
  endgenerate

  word_select #(
    .WIDTH       (9),
    .COUNT       (QUEUE_DEPTH),
    .SELECT_BITS (POINTER_BITS)
  ) u_head (
    .words  (queue_words),
    .select (read_pointer),
    .word   ({head_short, head_peer})
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
    end else if (push) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= {POINTER_BITS{1'b0}};
    end else if (start) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= {COUNT_BITS{1'b0}};
    end else if (push & ~start) begin
      queue_count <= queue_count + 1'b1;
    end else if (start & ~push) begin
      queue_count <= queue_count - 1'b1;
    end
  end

  // START
  // The head's posted length is read as soon as the port is free, usually in the write cycle of the update before,
  // so a hand-over, which holds the port for one cycle, does not delay the start.
  assign length_read = head_valid & ~posted_stored & ~posted_arriving;
  assign length_peer = head_peer;
  assign start = head_valid & ~write_valid & ~access_request & fifo_room
               & (posted_stored | posted_arriving | length_grant);

  always @(posedge clk) begin
    if (!reset_n) begin
      posted_arriving <= 1'b0;
      posted_stored <= 1'b0;
    end else begin
      posted_arriving <= length_grant & ~start;
      posted_stored <= ~start & (posted_stored | posted_arriving);
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      posted_store <= 24'd0;
    end else if (posted_arriving) begin
      posted_store <= length_data;
    end
  end

  // COUNT MACRO
  // A register access has the macro in any cycle without an update write, and an update starts only without one,
  // so a read of a count sees it before or after an update, never between.
  wire [31:0] count_read;
  wire [23:0] count_sum;
  wire [7:0]  unused_count_bits;
  wire        unused_count_carry;
  wire [23:0] length_left;

  assign access_grant = access_request & ~write_valid;

  // POSTED SINCE RESET
  // The count macro is not cleared by the reset, so a peer that has not been posted since then reads 0.
  reg [255:0] counted;
  reg         read_counted;

  always @(posedge clk) begin
    if (!reset_n) begin
      counted <= 256'd0;
    end else if (access_grant & access_clear) begin
      counted[access_peer] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      read_counted <= 1'b0;
    end else begin
      read_counted <= counted[access_peer];
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_peer <= 8'd0;
      write_short <= 1'b0;
      write_stored <= 1'b0;
    end else begin
      write_valid <= start;
      write_peer <= head_peer;
      write_short <= head_short;
      write_stored <= posted_stored | posted_arriving;
    end
  end

  sram_256x32 u_count_mem (
    .clk        (clk),
    .enable     (start | write_valid | access_grant),
    .write      (write_valid | (access_grant & access_clear)),
    .address    (write_valid ? write_peer : (start ? head_peer : access_peer)),
    .write_data ({8'd0, write_valid ? count_sum : 24'd0}),
    .read_data  (count_read)
  );

  // A shorter read is its peer's last, so its length is the low 12 bits of the posted length.
  wire [23:0] posted;
  wire [23:0] write_length;
  wire [11:0] posted_chunks_less_one;
  wire        unused_chunk_carry;

  assign posted = write_stored ? posted_store : length_data;
  assign write_length = write_short ? {12'd0, posted[11:0]} : 24'd4096;

  prefix_adder #(
    .WIDTH (24)
  ) u_count_add (
    .a         (count_read[23:0]),
    .b         (write_length),
    .carry_in  (1'b0),
    .sum       (count_sum),
    .carry_out (unused_count_carry)
  );

  // The completion test compares the old count with the posted length less this update, so the compare does not
  // wait for the sum.
  prefix_adder #(
    .WIDTH (12)
  ) u_chunks_less_one (
    .a         (posted[23:12]),
    .b         (12'hFFF),
    .carry_in  (1'b0),
    .sum       (posted_chunks_less_one),
    .carry_out (unused_chunk_carry)
  );

  assign length_left = write_short ? {posted[23:12], 12'd0} : {posted_chunks_less_one, posted[11:0]};

  assign access_data = read_counted ? count_read[23:0] : 24'd0;
  assign unused_count_bits = count_read[31:24];

  // COMPLETION FIFO
  always @(posedge clk) begin
    if (!reset_n) begin
      ended_valid <= 1'b0;
      ended_peer <= 8'd0;
      ended_bytes <= 24'd0;
    end else begin
      ended_valid <= write_valid & (count_read[23:0] == length_left);
      ended_peer <= write_peer;
      ended_bytes <= count_sum;
    end
  end

  // The peer stops being active in the cycle that its completion enters the FIFO.
  assign complete = ended_valid;
  assign complete_peer = ended_peer;

  wire                     pop;
  wire [FIFO_DEPTH-1:0]    fifo_next_valid;
  wire [32*FIFO_DEPTH-1:0] fifo_next_data;

  assign pop = fifo_valid[0] & cpl_ready;

  generate
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : g_fifo
      wire        above_valid;
      wire [31:0] above_data;
      wire        moved_valid;
      wire [31:0] moved_data;
      wire        append;

      if (entry == FIFO_DEPTH - 1) begin : g_top
        assign above_valid = 1'b0;
        assign above_data = 32'd0;
      end else begin : g_below
        assign above_valid = fifo_valid[entry+1];
        assign above_data = fifo_data[32*(entry+1) +: 32];
      end

      assign moved_valid = pop ? above_valid : fifo_valid[entry];
      assign moved_data = pop ? above_data : fifo_data[32*entry +: 32];

      if (entry == 0) begin : g_first
        assign append = ended_valid & ~moved_valid;
      end else begin : g_later
        assign append = ended_valid & ~moved_valid & g_fifo[entry-1].moved_valid;
      end

      assign fifo_next_valid[entry] = moved_valid | append;
      assign fifo_next_data[32*entry +: 32] = append ? {ended_peer, ended_bytes} : moved_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      fifo_valid <= {FIFO_DEPTH{1'b0}};
      fifo_data <= {32*FIFO_DEPTH{1'b0}};
    end else begin
      fifo_valid <= fifo_next_valid;
      fifo_data <= fifo_next_data;
    end
  end

  assign cpl_valid = fifo_valid[0];
  assign cpl_data = fifo_data[31:0];

  // HOLD
  always @(posedge clk) begin
    if (!reset_n) begin
      hold_responses <= 1'b0;
    end else begin
      hold_responses <= (queue_count >= MARK_COUNT) | fifo_valid[FIFO_MARK-1];
    end
  end

  assign busy = arrival_valid | head_valid | write_valid | ended_valid | fifo_valid[0];

endmodule
