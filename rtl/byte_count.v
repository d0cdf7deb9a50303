// Per-peer bytes placed, the merging update queue and the completion FIFO.
module byte_count (
  input  wire        clk,
  input  wire        reset_n,
  // UPDATES
  input  wire        update_valid,
  input  wire [7:0]  update_peer,
  input  wire [12:0] update_length,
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
  // Updates arrive at most one per cycle (one per read end at the DMA engine) and leave one per two cycles, because
  // each takes a read and a write of the single-port macro. A full 4 KiB read ends at most once per 64 cycles, so
  // only short reads (the last read of a peer) load the queue. With the arrival register, four entries take eight
  // back-to-back read ends of different peers before update_ready falls. A full queue only holds the drain, so the
  // depth sets throughput and not safety. The hold mark is three entries, one short of full: the hold is registered
  // here and in rsp_pipe, so rsp_ready falls two cycles later, by when at most one more entry has filled.
  // Completions enter at most one per two cycles and leave one per cycle, so two entries never fill while cpl_ready
  // is high, and four ride out short cpl_ready stalls. An update starts only while the FIFO has a place for its
  // completion, counting the one about to enter, so a full FIFO stops the updates and then the drain. Its hold mark
  // is three entries for the same two-cycle reason.
  localparam QUEUE_DEPTH = 4;
  localparam QUEUE_MARK = 3;
  localparam FIFO_DEPTH = 4;
  localparam FIFO_MARK = 3;

  // ARRIVAL
  // An update is registered before it meets the queue, so the peer compare and the merge add start from flops.
  // update_ready leaves out a merge into a starting head, so it depends on flops only.
  reg                       arrival_valid;
  reg  [7:0]                arrival_peer;
  reg  [12:0]               arrival_length;
  wire                      arrival_moves;

  // UPDATE QUEUE
  // Entries are kept in arrival order from entry 0, and one peer has at most one entry, so an update of a waiting
  // peer adds to that entry. The head is not merged into in the cycle that it starts.
  reg  [QUEUE_DEPTH-1:0]    queue_valid;
  reg  [8*QUEUE_DEPTH-1:0]  queue_peer;
  reg  [24*QUEUE_DEPTH-1:0] queue_length;

  reg                       write_valid;     // count write this cycle
  reg  [7:0]                write_peer;
  reg  [23:0]               write_length;
  reg                       ended_valid;     // completion enters the FIFO this cycle
  reg  [7:0]                ended_peer;
  reg  [23:0]               ended_bytes;
  reg  [FIFO_DEPTH-1:0]     fifo_valid;
  reg  [32*FIFO_DEPTH-1:0]  fifo_data;

  wire                      fifo_room;
  wire                      start;
  wire                      accept;
  wire [QUEUE_DEPTH-1:0]    peer_match;
  wire [QUEUE_DEPTH-1:0]    match;
  wire                      merge;
  wire                      push;
  wire [QUEUE_DEPTH-1:0]    shifted_valid;
  wire [QUEUE_DEPTH-1:0]    next_valid;
  wire [8*QUEUE_DEPTH-1:0]  next_peer;
  wire [24*QUEUE_DEPTH-1:0] next_length;

  // The completion of an update enters two cycles after its start, so a place must be left for it after the
  // FIFO entries and a completion that enters now. Pops are not counted.
  assign fifo_room = ~fifo_valid[FIFO_DEPTH-1] & ~(fifo_valid[FIFO_DEPTH-2] & ended_valid);

  assign length_read = queue_valid[0] & ~write_valid & ~access_request & fifo_room;
  assign length_peer = queue_peer[7:0];
  assign start = length_read & length_grant;

  assign arrival_moves = ~queue_valid[QUEUE_DEPTH-1] | (match != {QUEUE_DEPTH{1'b0}});
  assign update_ready = ~arrival_valid | ~queue_valid[QUEUE_DEPTH-1]
                      | (peer_match[QUEUE_DEPTH-1:1] != {(QUEUE_DEPTH-1){1'b0}});
  assign accept = arrival_valid & arrival_moves;
  assign merge = accept & (match != {QUEUE_DEPTH{1'b0}});
  assign push = accept & ~merge;

  always @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      arrival_peer <= 8'd0;
      arrival_length <= 13'd0;
    end else if (update_valid & update_ready) begin
      arrival_valid <= 1'b1;
      arrival_peer <= update_peer;
      arrival_length <= update_length;
    end else if (accept) begin
      arrival_valid <= 1'b0;
    end
  end

  genvar entry;

  generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
      wire [7:0]  peer;
      wire [23:0] length;
      wire [23:0] sum;
      wire        unused_carry;
      wire [23:0] merged;
      wire        above_valid;
      wire [7:0]  above_peer;
      wire [23:0] above_length;
      wire [7:0]  shifted_peer;
      wire [23:0] shifted_length;
      wire        append;

      assign peer = queue_peer[8*entry +: 8];
      assign length = queue_length[24*entry +: 24];

      assign peer_match[entry] = queue_valid[entry] & (peer == arrival_peer);

      if (entry == 0) begin : g_head
        assign match[entry] = peer_match[entry] & ~start;
      end else begin : g_body
        assign match[entry] = peer_match[entry];
      end

      // Every entry has its own adder, so the peer compare only selects the sum and is not in front of it.
      prefix_adder #(
        .WIDTH (24)
      ) u_merge_add (
        .a         (length),
        .b         ({11'd0, arrival_length}),
        .carry_in  (1'b0),
        .sum       (sum),
        .carry_out (unused_carry)
      );

      assign merged = (merge & match[entry]) ? sum : length;

      // Shift down by one on a start.
      if (entry == QUEUE_DEPTH - 1) begin : g_top
        assign above_valid = 1'b0;
        assign above_peer = 8'd0;
        assign above_length = 24'd0;
      end else begin : g_below
        assign above_valid = queue_valid[entry+1];
        assign above_peer = queue_peer[8*(entry+1) +: 8];
        assign above_length = g_entry[entry+1].merged;
      end

      assign shifted_valid[entry] = start ? above_valid : queue_valid[entry];
      assign shifted_peer = start ? above_peer : peer;
      assign shifted_length = start ? above_length : merged;

      // Append at the first free entry after the shift.
      if (entry == 0) begin : g_first
        assign append = push & ~shifted_valid[entry];
      end else begin : g_later
        assign append = push & ~shifted_valid[entry] & shifted_valid[entry-1];
      end

      assign next_valid[entry] = shifted_valid[entry] | append;
      assign next_peer[8*entry +: 8] = append ? arrival_peer : shifted_peer;
      assign next_length[24*entry +: 24] = append ? {11'd0, arrival_length} : shifted_length;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= {QUEUE_DEPTH{1'b0}};
      queue_peer <= {8*QUEUE_DEPTH{1'b0}};
      queue_length <= {24*QUEUE_DEPTH{1'b0}};
    end else begin
      queue_valid <= next_valid;
      queue_peer <= next_peer;
      queue_length <= next_length;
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
  wire        unused_left_carry;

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
      write_length <= 24'd0;
    end else begin
      write_valid <= start;
      write_peer <= queue_peer[7:0];
      write_length <= queue_length[23:0];
    end
  end

  sram_256x32 u_count_mem (
    .clk        (clk),
    .enable     (start | write_valid | access_grant),
    .write      (write_valid | (access_grant & access_clear)),
    .address    (write_valid ? write_peer : (start ? queue_peer[7:0] : access_peer)),
    .write_data ({8'd0, write_valid ? count_sum : 24'd0}),
    .read_data  (count_read)
  );

  // The count and the posted length are both read at the start, and the sum is written back in the next cycle.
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
    .WIDTH (24)
  ) u_length_left (
    .a         (length_data),
    .b         (~write_length),
    .carry_in  (1'b1),
    .sum       (length_left),
    .carry_out (unused_left_carry)
  );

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
      hold_responses <= queue_valid[QUEUE_MARK-1] | fifo_valid[FIFO_MARK-1];
    end
  end

  assign busy = arrival_valid | (queue_valid != {QUEUE_DEPTH{1'b0}}) | write_valid | ended_valid | fifo_valid[0];

endmodule
