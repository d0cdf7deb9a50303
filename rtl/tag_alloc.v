// Free-tag vector with a registered candidate for one-cycle claims, and the quiet time after reset.
module tag_alloc #(
  parameter TAGS = 256
) (
  input  wire        clk,
  input  wire        reset_n,

  // CLAIM
  input  wire        tag_claim,
  output reg         tag_ready,
  output reg  [8:0]  tag_next,

  // FREE
  input  wire        beat_free,
  input  wire [8:0]  beat_tag,

  // QUIET TIME
  input  wire        quiet_cycle,
  input  wire [15:0] quiet_time,
  output reg         quiet,

  // STATUS
  output reg  [8:0]  tags_in_use
);

  reg [TAGS-1:0] free_tags;
  reg            candidate_valid;
  reg            spare_valid;
  reg [8:0]      spare_tag;
  reg            spare_stale;
  reg [15:0]     quiet_count;

  // SPARE SEARCH
  // The spare is the lowest free tag other than the candidate, searched over a whole cycle from flops.
  wire [TAGS-1:0] search_bits;
  wire            search_found;
  wire [8:0]      search_tag;

  genvar tag;

  generate
    for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_search
      localparam [8:0] TAG_ID = tag;
      assign search_bits[tag] = free_tags[tag] & ~(candidate_valid & (tag_next == TAG_ID));
    end
  endgenerate

  lowest_set #(
    .COUNT      (TAGS),
    .INDEX_BITS (9)
  ) u_search (
    .bits  (search_bits),
    .found (search_found),
    .index (search_tag)
  );

  // CANDIDATE
  // A spare found in the cycle the candidate was loaded from it may be that same tag, so it waits one cycle.
  // Claims are at least two cycles apart, so a claim always finds a usable spare when one exists.
  wire spare_usable    = spare_valid & ~spare_stale;
  wire refill          = tag_claim | ~candidate_valid;
  wire take_spare      = refill & spare_usable;
  wire take_freed      = refill & ~spare_usable & beat_free;
  wire candidate_next  = ~refill | spare_usable | beat_free;

  always @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      tag_next        <= 9'd0;
      spare_valid     <= 1'b0;
      spare_tag       <= 9'd0;
      spare_stale     <= 1'b0;
    end else begin
      candidate_valid <= candidate_next;
      if (take_spare) begin
        tag_next <= spare_tag;
      end else if (take_freed) begin
        tag_next <= beat_tag;
      end
      spare_valid <= search_found;
      spare_tag   <= search_tag;
      spare_stale <= take_spare;
    end
  end

  // FREE VECTOR
  generate
    for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_free
      localparam [8:0] TAG_ID = tag;

      always @(posedge clk) begin
        if (!reset_n) begin
          free_tags[tag] <= 1'b1;
        end else if (tag_claim & (tag_next == TAG_ID)) begin
          free_tags[tag] <= 1'b0;
        end else if (beat_free & (beat_tag == TAG_ID)) begin
          free_tags[tag] <= 1'b1;
        end
      end
    end
  endgenerate

  // QUIET TIME
  // The count restarts on every cycle with rsp_ready low or a beat accepted, and quiet ends for good once it is reached.
  wire quiet_next = quiet & (quiet_count < quiet_time);

  always @(posedge clk) begin
    if (!reset_n) begin
      quiet       <= 1'b1;
      quiet_count <= 16'd0;
    end else begin
      quiet <= quiet_next;
      if (quiet & quiet_cycle) begin
        quiet_count <= quiet_count + 16'd1;
      end else begin
        quiet_count <= 16'd0;
      end
    end
  end

  // STATUS
  // The count takes each claim one cycle late, which keeps the claim's credit compare off its adder. The offered
  // descriptor keeps the engine busy in that cycle.
  reg claimed;

  always @(posedge clk) begin
    if (!reset_n) begin
      tag_ready   <= 1'b0;
      claimed     <= 1'b0;
      tags_in_use <= 9'd0;
    end else begin
      tag_ready <= candidate_next & ~quiet_next;
      claimed   <= tag_claim;
      if (claimed & ~beat_free) begin
        tags_in_use <= tags_in_use + 9'd1;
      end else if (beat_free & ~claimed) begin
        tags_in_use <= tags_in_use - 9'd1;
      end
    end
  end

endmodule
