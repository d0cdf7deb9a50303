// Staging buffer of 128 beats in two alternating banks, and the drain to the DMA engine.
module stage_buf (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [16:0]  slice_reset_n,     // copy of reset_n for each 32-bit slice of the output stage, then its side fields
  input  wire [7:0]   entry_reset_n,     // copy of reset_n for each group of 16 sideband entries
  input  wire         scan_en,

  // STAGING WRITE
  input  wire         write_valid,
  input  wire [511:0] write_data,
  input  wire [57:0]  write_addr,
  input  wire [5:0]   write_be_count,
  input  wire         write_last,
  input  wire [7:0]   write_peer,
  input  wire [5:0]   write_count,
  output reg  [7:0]   stage_count,

  // HOST WRITES
  output reg          dma_valid,
  output wire [63:0]  dma_addr,
  output wire [511:0] dma_data,
  output wire [63:0]  dma_be,
  input  wire         dma_ready,

  // BYTE-COUNT UPDATE
  output reg          update_valid,
  output reg  [7:0]   update_peer,
  output reg          update_short,      // the read was shorter than 4 KiB
  input  wire         update_ready,

  // STATUS
  input  wire         pipe_empty,
  output wire         response_empty
);

  localparam SIDE = 79;                  // address 58, byte-enable count 6, last 1, peer 8, beat index 6

  reg  [6:0]      write_entry;
  reg  [6:0]      read_entry;
  reg             landing0;              // bank 0 read data on its outputs this cycle
  reg             landing1;
  reg  [SIDE-1:0] even_side;
  reg  [SIDE-1:0] odd_side;
  reg             buffer0_valid;
  reg             buffer1_valid;
  reg             head;                  // bank of the next beat to leave
  reg  [511:0]    buffer0_data;
  reg  [511:0]    buffer1_data;
  reg  [SIDE-1:0] buffer0_side;
  reg  [SIDE-1:0] buffer1_side;
  reg             spare_valid;           // beat waiting behind the DMA output register
  wire [511:0]    slice_offer;           // offered beat, selected slice by slice
  reg  [SIDE-1:0] spare_side;
  reg  [57:0]     out_addr;
  reg             out_last;
  reg  [7:0]      out_peer;
  reg             out_short;
  reg             skid_valid;
  reg  [7:0]      skid_peer;
  reg             skid_short;
  reg             stage_empty;

  wire            room_one;
  wire            room_two;

  // BANK ACCESS
  // Even entries are in bank 0 and odd entries in bank 1. When the write and the read meet in one bank, the write
  // goes ahead and the read waits a cycle. In a cycle without a write both banks are read, so a gap in the writes
  // does not bring the two pointers to one bank for the cycles after it.
  wire       write_bank    = write_entry[0];
  wire       read_bank     = read_entry[0];
  wire       bank_conflict = write_valid & (write_bank == read_bank);
  wire       read_two      = ~write_valid & (stage_count[7:1] != 7'd0) & room_two;
  wire       read_one      = ~read_two & (stage_count != 8'd0) & ~bank_conflict & room_one;
  wire       bank0_write   = write_valid & ~write_bank;
  wire       bank1_write   = write_valid & write_bank;
  wire       bank0_read    = read_two | (read_one & ~read_bank);
  wire       bank1_read    = read_two | (read_one & read_bank);
  wire [5:0] even_index    = read_entry[6:1] + {5'd0, read_bank};
  wire [5:0] odd_index     = read_entry[6:1];
  wire [5:0] bank0_address = bank0_write ? write_entry[6:1] : even_index;
  wire [5:0] bank1_address = bank1_write ? write_entry[6:1] : odd_index;

  wire [255:0] bank0_lo_data;
  wire [255:0] bank0_hi_data;
  wire [255:0] bank1_lo_data;
  wire [255:0] bank1_hi_data;

  sram_64x256 u_bank0_lo (
    .clk        (clk),
    .enable     (bank0_write | bank0_read),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (write_data[255:0]),
    .read_data  (bank0_lo_data)
  );

  sram_64x256 u_bank0_hi (
    .clk        (clk),
    .enable     (bank0_write | bank0_read),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (write_data[511:256]),
    .read_data  (bank0_hi_data)
  );

  sram_64x256 u_bank1_lo (
    .clk        (clk),
    .enable     (bank1_write | bank1_read),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (write_data[255:0]),
    .read_data  (bank1_lo_data)
  );

  sram_64x256 u_bank1_hi (
    .clk        (clk),
    .enable     (bank1_write | bank1_read),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (write_data[511:256]),
    .read_data  (bank1_hi_data)
  );

  wire [7:0] count_written = stage_count + {7'd0, write_valid};

  always @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= 7'd0;
      read_entry  <= 7'd0;
      stage_count <= 8'd0;
    end else begin
      write_entry <= write_entry + {6'd0, write_valid};
      read_entry  <= read_entry + {5'd0, read_two, read_one};
      stage_count <= count_written - {6'd0, read_two, read_one};
    end
  end

  // SIDEBAND FLOPS
  // The host address and the read's fields stay beside each entry, because the tag may be reused before the beat
  // leaves. Reset reaches the gated entries through the shared write word.
  wire [SIDE-1:0]    side_word = reset_n ? {write_addr, write_be_count, write_last, write_peer, write_count}
                                         : {SIDE{1'b0}};
  wire [64*SIDE-1:0] even_words;
  wire [64*SIDE-1:0] odd_words;
  wire [SIDE-1:0]    even_read;
  wire [SIDE-1:0]    odd_read;

  genvar entry;

  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_side
      localparam [6:0] ENTRY_ID = entry;

      wire            side_clk;
      reg  [SIDE-1:0] side;

      cell_icg u_side_gate (
        .clk         (clk),
        .enable      ((write_valid & (write_entry == ENTRY_ID)) | ~entry_reset_n[entry / 16]),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
      );

      always @(posedge side_clk) begin
        side <= side_word;
      end

      if (entry % 2 == 0) begin : g_even
        assign even_words[(entry/2)*SIDE +: SIDE] = side;
      end else begin : g_odd
        assign odd_words[(entry/2)*SIDE +: SIDE] = side;
      end
    end
  endgenerate

  word_select #(
    .WIDTH       (SIDE),
    .COUNT       (64),
    .SELECT_BITS (6)
  ) u_even_read (
    .words  (even_words),
    .select (even_index),
    .word   (even_read)
  );

  word_select #(
    .WIDTH       (SIDE),
    .COUNT       (64),
    .SELECT_BITS (6)
  ) u_odd_read (
    .words  (odd_words),
    .select (odd_index),
    .word   (odd_read)
  );

  // STAGING READ
  always @(posedge clk) begin
    if (!reset_n) begin
      landing0  <= 1'b0;
      landing1  <= 1'b0;
      even_side <= {SIDE{1'b0}};
      odd_side  <= {SIDE{1'b0}};
    end else begin
      landing0  <= bank0_read;
      landing1  <= bank1_read;
      even_side <= even_read;
      odd_side  <= odd_read;
    end
  end

  // READ BUFFER
  // Beats leave in entry order, so their banks alternate and the two buffer entries are kept one per bank. Every beat
  // read from a bank is written into that bank's entry in the cycle after the read. The head beat moves on to the
  // spare register or the DMA output register, straight from the bank when its entry is empty.
  wire            head_valid   = head ? buffer1_valid : buffer0_valid;
  wire            head_landing = head ? landing1 : landing0;
  wire [SIDE-1:0] head_side    = head ? buffer1_side : buffer0_side;
  wire [511:0]    bank0_word   = {bank0_hi_data, bank0_lo_data};
  wire [511:0]    bank1_word   = {bank1_hi_data, bank1_lo_data};
  wire [SIDE-1:0] bank_side    = head ? odd_side : even_side;
  wire            source_valid = head_valid | head_landing;
  wire [SIDE-1:0] source_side  = head_valid ? head_side : bank_side;

  wire buffer0_clk;
  wire buffer1_clk;

  cell_icg u_buffer0_gate (
    .clk         (clk),
    .enable      (landing0 | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (buffer0_clk)
  );

  cell_icg u_buffer1_gate (
    .clk         (clk),
    .enable      (landing1 | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (buffer1_clk)
  );

  always @(posedge buffer0_clk) begin
    if (!reset_n) begin
      buffer0_data <= 512'd0;
      buffer0_side <= {SIDE{1'b0}};
    end else begin
      buffer0_data <= {bank0_hi_data, bank0_lo_data};
      buffer0_side <= even_side;
    end
  end

  always @(posedge buffer1_clk) begin
    if (!reset_n) begin
      buffer1_data <= 512'd0;
      buffer1_side <= {SIDE{1'b0}};
    end else begin
      buffer1_data <= {bank1_hi_data, bank1_lo_data};
      buffer1_side <= odd_side;
    end
  end

  // STAGING READ ROOM
  // The read is decided on registered state alone, so dma_ready stays off the bank control. The head beat leaves
  // the buffer exactly when the spare register is empty, whatever dma_ready does. The buffer and the reads landing
  // then hold two beats at most, so a beat always finds its entry free.
  wire       head_take    = source_valid & ~spare_valid;
  wire [1:0] count_landed = {1'b0, buffer0_valid | landing0} + {1'b0, buffer1_valid | landing1};
  wire [1:0] count_kept   = count_landed - {1'b0, head_take};

  assign room_one = ~count_kept[1];
  assign room_two = count_kept == 2'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      buffer0_valid <= 1'b0;
      buffer1_valid <= 1'b0;
      head          <= 1'b0;
    end else begin
      buffer0_valid <= (buffer0_valid | landing0) & ~(head_take & ~head);
      buffer1_valid <= (buffer1_valid | landing1) & ~(head_take & head);
      head          <= head ^ head_take;
    end
  end

  // OUTPUT STAGE
  // The output register takes the spare beat, or else the head beat. A beat that the output register cannot take
  // waits in the spare register, and the head moves up only once the spare is empty again. A last beat enters the
  // output register only while at most one of the two update registers will be taken after this edge, so its update
  // has room when the DMA engine accepts it even if update_ready stays low. dma_ready arrives late from the east
  // pins, and here it reaches only the output, spare and update registers.
  wire update_pop    = update_valid & update_ready;
  wire update_two    = update_valid & skid_valid;
  wire room_stalled  = ~update_two | update_pop;
  wire room_pushed   = ~update_two & (~update_valid | update_pop);
  wire room_accepted = (dma_valid & out_last) ? room_pushed : room_stalled;

  wire            offer_valid = spare_valid | source_valid;
  wire [SIDE-1:0] offer_side  = spare_valid ? spare_side : source_side;

  wire [57:0]     offer_addr     = offer_side[78:21];
  wire [5:0]      offer_be_count = offer_side[20:15];
  wire            offer_last     = offer_side[14];
  wire [7:0]      offer_peer     = offer_side[13:6];
  wire [5:0]      offer_count    = offer_side[5:0];

  wire load_stalled  = offer_valid & ~dma_valid & (~offer_last | room_stalled);
  wire load_accepted = offer_valid & (~offer_last | room_accepted);

  wire dma_accept  = dma_valid & dma_ready;
  wire update_push = dma_accept & out_last;
  wire out_load    = dma_ready ? load_accepted : load_stalled;
  wire spare_load  = head_take & ~out_load;

  always @(posedge clk) begin
    if (!reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= offer_valid & ~out_load;
    end
  end

  // SELECT COPIES
  // spare_valid and head choose the beat for all 512 data bits. One flop of each drove the selects across the
  // north channel and set the worst setup paths after the clock tree and at global route. Each 32-bit slice of the
  // spare and output registers has its own copy of both, as kit flops, because synthesis merges equal registers.
  localparam SLICES = 16;

  wire [SLICES-1:0] spare_valid_copy;
  wire [SLICES-1:0] head_copy;

  genvar copy;

  generate
    for (copy = 0; copy < SLICES; copy = copy + 1) begin : g_copy
      cell_flop u_spare_valid (
        .clk      (clk),
        .reset_n  (slice_reset_n[copy]),
        .data_in  (offer_valid & ~out_load),
        .data_out (spare_valid_copy[copy])
      );

      cell_flop u_head (
        .clk      (clk),
        .reset_n  (slice_reset_n[copy]),
        .data_in  (head ^ head_take),
        .data_out (head_copy[copy])
      );
    end
  endgenerate

  // SPARE REGISTER
  // The load enables of the spare and output registers carry dma_ready from the east pins. With one clock gate for
  // each register, the gate sat about 200 ps up the tree from its flops and missed its enable check after the tree
  // was built. Each register is clocked by one gate per 32 data bits, plus one for the side fields, so that every
  // gate stays near its leaves.
  genvar slice;

  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_spare
      wire        slice_clk;
      reg  [31:0] data;
      wire        part_head_valid = head_copy[slice] ? buffer1_valid : buffer0_valid;
      wire [31:0] part_head       = head_copy[slice] ? buffer1_data[slice*32 +: 32] : buffer0_data[slice*32 +: 32];
      wire [31:0] part_bank       = head_copy[slice] ? bank1_word[slice*32 +: 32] : bank0_word[slice*32 +: 32];
      wire [31:0] part_source     = part_head_valid ? part_head : part_bank;

      cell_icg u_spare_gate (
        .clk         (clk),
        .enable      (spare_load | ~slice_reset_n[slice]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always @(posedge slice_clk) begin
        if (!slice_reset_n[slice]) begin
          data <= 32'd0;
        end else begin
          data <= part_source;
        end
      end

      assign slice_offer[slice*32 +: 32] = spare_valid_copy[slice] ? data : part_source;
    end
  endgenerate

  wire spare_side_clk;

  cell_icg u_spare_side_gate (
    .clk         (clk),
    .enable      (spare_load | ~slice_reset_n[SLICES]),
    .test_enable (scan_en),
    .gated_clk   (spare_side_clk)
  );

  always @(posedge spare_side_clk) begin
    if (!slice_reset_n[SLICES]) begin
      spare_side <= {SIDE{1'b0}};
    end else begin
      spare_side <= source_side;
    end
  end

  // DMA OUTPUT REGISTER
  wire [63:0] offer_be     = (offer_be_count == 6'd0) ? {64{1'b1}} : ~({64{1'b1}} << offer_be_count);
  wire        offer_short  = (offer_be_count != 6'd0) | (offer_count != 6'd63);

  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_out
      wire        slice_clk;
      reg  [31:0] data;
      reg  [3:0]  enables;

      cell_icg u_out_gate (
        .clk         (clk),
        .enable      (out_load | ~slice_reset_n[slice]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always @(posedge slice_clk) begin
        if (!slice_reset_n[slice]) begin
          data    <= 32'd0;
          enables <= 4'd0;
        end else begin
          data    <= slice_offer[slice*32 +: 32];
          enables <= offer_be[slice*4 +: 4];
        end
      end

      assign dma_data[slice*32 +: 32] = data;
      assign dma_be[slice*4 +: 4]     = enables;
    end
  endgenerate

  wire out_side_clk;

  cell_icg u_out_side_gate (
    .clk         (clk),
    .enable      (out_load | ~slice_reset_n[SLICES]),
    .test_enable (scan_en),
    .gated_clk   (out_side_clk)
  );

  always @(posedge out_side_clk) begin
    if (!slice_reset_n[SLICES]) begin
      out_addr   <= 58'd0;
      out_last   <= 1'b0;
      out_peer   <= 8'd0;
      out_short  <= 1'b0;
    end else begin
      out_addr   <= offer_addr;
      out_last   <= offer_last;
      out_peer   <= offer_peer;
      out_short  <= offer_short;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      dma_valid <= 1'b0;
    end else begin
      dma_valid <= out_load | (dma_valid & ~dma_ready);
    end
  end

  assign dma_addr = {out_addr, 6'd0};

  // BYTE-COUNT UPDATE
  // The output register holds the older update and the skid register the newer one.
  wire main_load = ~update_valid | update_pop;

  always @(posedge clk) begin
    if (!reset_n) begin
      update_valid  <= 1'b0;
      update_peer   <= 8'd0;
      update_short  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_peer     <= 8'd0;
      skid_short    <= 1'b0;
    end else if (main_load) begin
      update_valid  <= skid_valid | update_push;
      update_peer   <= skid_valid ? skid_peer : out_peer;
      update_short  <= skid_valid ? skid_short : out_short;
      skid_valid    <= skid_valid & update_push;
      skid_peer     <= out_peer;
      skid_short    <= out_short;
    end else if (update_push) begin
      skid_valid    <= 1'b1;
      skid_peer     <= out_peer;
      skid_short    <= out_short;
    end
  end

  // EMPTY
  // Taken from this cycle's flops, so it trails the drain by a cycle. A beat being written counts as held, because it
  // reaches stage_count only after this edge.
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_empty <= 1'b1;
    end else begin
      stage_empty <= ~write_valid & (stage_count == 8'd0) & ~landing0 & ~landing1 & ~buffer0_valid & ~buffer1_valid
                     & ~spare_valid & ~dma_valid & ~update_valid & ~skid_valid;
    end
  end

  assign response_empty = pipe_empty & stage_empty;

endmodule
