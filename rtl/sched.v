// Per-peer issue state and the rotated walk that hands one peer at a time to the cursor.
module sched (
  input  wire       clk,
  input  wire       reset_n,
  input  wire [31:0] peer_reset_n,           // copy of reset_n for each group of 8 peers
  input  wire       scan_en,
  // CONFIGURATION
  input  wire [8:0] peer_count,
  input  wire [7:0] inflight_cap,
  input  wire [7:0] rotation,
  input  wire       rotation_load,           // ROTATION was written
  input  wire       stop,
  input  wire       hold,                    // a post waits for the cursor macros
  // POSTING
  input  wire [7:0] query_peer,
  output wire       query_active,
  input  wire       activate,
  input  wire [7:0] activate_peer,
  input  wire       activate_last,           // the posted length fits one read
  input  wire       complete,
  input  wire [7:0] complete_peer,
  output reg  [8:0] active_peers,
  // CURSOR
  input  wire       cursor_room,
  output reg        handover_valid,
  output reg  [7:0] handover_peer,
  input  wire       next_last,               // the peer's next read is its last, in the cycle after its hand-over
  // RESPONSES
  input  wire       read_done,
  input  wire [7:0] read_done_peer
);

  localparam PEERS = 256;

  wire [PEERS-1:0]   active_all;
  wire [PEERS-1:0]   eligible_next;
  wire [PEERS-1:0]   upper_next;
  wire [PEERS-1:0]   closed;                 // handed over in the last cycle and no longer eligible

  reg  [PEERS-1:0]   eligible;
  reg  [PEERS-1:0]   eligible_upper;
  reg  [7:0]         pointer;
  reg                pointer_after;          // the walk starts after pointer, not at it

  wire [7:0]         cap_less_one;

  assign cap_less_one = inflight_cap - 8'd1;

  // POINTER MASK
  wire [7:0]       pointer_now;
  wire             after_now;
  wire [PEERS-1:0] at_or_after_pointer;
  wire [PEERS-1:0] at_or_above_count;

  assign pointer_now = rotation_load ? rotation : pointer;
  assign after_now = rotation_load ? 1'b0 : pointer_after;

  threshold_mask u_pointer_mask (
    .value (pointer_now),
    .mask  (at_or_after_pointer)
  );

  threshold_mask u_count_mask (
    .value (peer_count[7:0]),
    .mask  (at_or_above_count)
  );

  // PER-PEER STATE
  genvar peer;

  generate
    for (peer = 0; peer < PEERS; peer = peer + 1) begin : g_peer
      localparam [7:0] PEER_ID = peer;

      wire       group_reset_n = peer_reset_n[peer / 8];
      wire       select_activate;
      wire       select_complete;
      wire       count_write;
      wire       flag_write;
      wire       count_clk;
      wire       flag_clk;
      wire       in_range;
      wire       at_or_after;
      wire       below_cap;
      wire       still_open;
      wire       open;

      reg        handed;                 // handed over in the last cycle, not yet in the count and flags
      reg        closing;                // that hand-over leaves the peer not eligible
      reg        done;                   // a read of this peer ended in the last cycle
      reg  [7:0] count;
      reg        active;
      reg        finished;               // last read handed over
      reg        last;                   // next read is the last

      // SELECTS
      // Hand-overs and read ends are decoded into flops of their own, so the clock-gate enables and the count
      // update start at a local flop. The count and flags take a hand-over one cycle late, together with next_last.
      // A read end also lands one cycle late, which only delays a capped peer.
      assign below_cap = count < inflight_cap;
      assign still_open = ~last & below_cap & (count != cap_less_one);

      always @(posedge clk) begin
        if (!group_reset_n) begin
          handed <= 1'b0;
          closing <= 1'b0;
          done <= 1'b0;
        end else begin
          handed <= handover_valid & (handover_peer == PEER_ID);
          closing <= handover_valid & (handover_peer == PEER_ID) & ~still_open;
          done <= read_done & (read_done_peer == PEER_ID);
        end
      end

      assign select_activate = activate & (activate_peer == PEER_ID);
      assign select_complete = complete & (complete_peer == PEER_ID);

      // A hand-over and a read end of one peer in one cycle cancel, so the gate stays closed.
      assign count_write = (handed ^ done) | ~group_reset_n;
      assign flag_write = handed | select_activate | select_complete | ~group_reset_n;

      cell_icg u_count_gate (
        .clk         (clk),
        .enable      (count_write),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      cell_icg u_flag_gate (
        .clk         (clk),
        .enable      (flag_write),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
      );

      // A peer handed over has fewer than INFLIGHT_CAP reads in flight, so the increment cannot wrap.
      always @(posedge count_clk) begin
        if (!group_reset_n) begin
          count <= 8'd0;
        end else if (handed) begin
          count <= count + 8'd1;
        end else begin
          count <= count - 8'd1;
        end
      end

      always @(posedge flag_clk) begin
        if (!group_reset_n) begin
          active <= 1'b0;
          finished <= 1'b0;
          last <= 1'b0;
        end else begin
          active <= select_activate | (active & ~select_complete);
          finished <= ~select_activate & (handed ? last : finished);
          last <= select_activate ? activate_last : (handed ? next_last : last);
        end
      end

      assign active_all[peer] = active;

      // ELIGIBLE VECTOR
      assign in_range = peer_count[8] | ~at_or_above_count[peer];

      // After a hand-over the walk starts one above the pointer, so bit p looks at bit p-1 of the mask.
      if (peer == 0) begin : g_first
        assign at_or_after = ~after_now & at_or_after_pointer[peer];
      end else begin : g_rest
        assign at_or_after = after_now ? at_or_after_pointer[peer-1] : at_or_after_pointer[peer];
      end

      // The hand-over of the last cycle is folded in, since the count and flags take it only at the next edge.
      assign open = handed ? still_open : (~finished & below_cap);
      assign eligible_next[peer] = active & in_range & open;
      assign upper_next[peer] = eligible_next[peer] & at_or_after;
      assign closed[peer] = closing;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      eligible <= {PEERS{1'b0}};
      eligible_upper <= {PEERS{1'b0}};
    end else begin
      eligible <= eligible_next;
      eligible_upper <= upper_next;
    end
  end

  // SEARCH
  // The eligible vectors are registered, so the two 256-way searches have a cycle of their own. The first eligible
  // peer at or after the pointer is the lowest bit of the upper vector, or else of the whole vector. The vectors
  // were formed before the hand-over of the last cycle was known, so a peer that it closed is masked here.
  wire [PEERS-1:0] search_upper;
  wire [PEERS-1:0] search_all;
  wire             upper_found;
  wire [7:0]       upper_index;
  wire             any_found;
  wire [7:0]       any_index;
  wire             search;
  wire             handover_load;
  wire [7:0]       handover_next;

  assign search_upper = eligible_upper & ~closed;
  assign search_all = eligible & ~closed;

  lowest_set #(
    .COUNT      (PEERS),
    .INDEX_BITS (8)
  ) u_upper_search (
    .bits  (search_upper),
    .found (upper_found),
    .index (upper_index)
  );

  lowest_set #(
    .COUNT      (PEERS),
    .INDEX_BITS (8)
  ) u_any_search (
    .bits  (search_all),
    .found (any_found),
    .index (any_index)
  );

  // A hand-over in this cycle means no search, so hand-overs are two cycles apart.
  assign search = ~handover_valid & ~stop & ~hold & cursor_room & ~rotation_load;
  assign handover_load = search & any_found;
  assign handover_next = upper_found ? upper_index : any_index;

  always @(posedge clk) begin
    if (!reset_n) begin
      handover_valid <= 1'b0;
      handover_peer <= 8'd0;
    end else begin
      handover_valid <= handover_load;
      if (handover_load) begin
        handover_peer <= handover_next;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 8'd0;
      pointer_after <= 1'b0;
    end else if (rotation_load) begin
      pointer <= rotation;
      pointer_after <= 1'b0;
    end else if (handover_load) begin
      pointer <= handover_next;
      pointer_after <= 1'b1;
    end
  end

  // ACTIVE PEERS
  assign query_active = active_all[query_peer];

  always @(posedge clk) begin
    if (!reset_n) begin
      active_peers <= 9'd0;
    end else if (activate & ~complete) begin
      active_peers <= active_peers + 9'd1;
    end else if (complete & ~activate) begin
      active_peers <= active_peers - 9'd1;
    end
  end

endmodule
