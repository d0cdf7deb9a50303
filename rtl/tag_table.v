// Per-tag state of the reads in flight: beat counts and claim fields in flops, destinations in the tag macros.
module tag_table #(
  parameter TAGS = 256
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [TAGS/8-1:0] tag_reset_n,  // copy of reset_n for each group of 8 tags
  input  wire         scan_en,

  // CLAIM
  input  wire         tag_claim,
  input  wire [8:0]   tag_next,
  input  wire [7:0]   claim_peer,
  input  wire [5:0]   claim_last_beat,

  // TAG MACRO WRITE (the cycle after the claim)
  input  wire         store_valid,
  input  wire [8:0]   store_tag,
  input  wire [63:0]  store_word,

  // LOOKUP
  input  wire         lookup_valid,
  input  wire [8:0]   lookup_tag,
  output wire         lookup_active,     // same cycle as lookup_tag
  output wire [5:0]   lookup_count,
  output wire [5:0]   lookup_last_beat,
  output wire [7:0]   lookup_peer,
  output wire [57:0]  lookup_dest,       // cycle after lookup_valid
  output wire [5:0]   lookup_tail,

  // BEAT UPDATE
  input  wire         beat_write,
  input  wire         beat_free,
  input  wire [8:0]   beat_tag,
  input  wire [5:0]   beat_count_next
);

  localparam MACROS = TAGS / 128;
  localparam WORD   = 21;

  // PER-TAG FLOPS
  // Reset reaches the gated banks through these shared words, because every gate opens while reset_n is low.
  wire [5:0]  count_word = reset_n ? beat_count_next : 6'd0;
  wire [13:0] field_word = reset_n ? {claim_last_beat, claim_peer} : 14'd0;

  wire [TAGS*WORD-1:0] state_words;

  genvar tag;

  generate
    for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_tag
      localparam [8:0] TAG_ID = tag;

      wire       group_reset_n = tag_reset_n[tag / 8];
      wire       claim_hit = tag_claim & (tag_next == TAG_ID);
      wire       beat_hit  = beat_write & (beat_tag == TAG_ID);
      wire       count_clk;
      wire       field_clk;
      reg        active;
      reg [5:0]  count;
      reg [13:0] fields;

      cell_icg u_count_gate (
        .clk         (clk),
        .enable      (beat_hit | ~group_reset_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      cell_icg u_field_gate (
        .clk         (clk),
        .enable      (claim_hit | ~group_reset_n),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always @(posedge clk) begin
        if (!group_reset_n) begin
          active <= 1'b0;
        end else if (claim_hit) begin
          active <= 1'b1;
        end else if (beat_hit & beat_free) begin
          active <= 1'b0;
        end
      end

      always @(posedge count_clk) begin
        count <= count_word;
      end

      always @(posedge field_clk) begin
        fields <= field_word;
      end

      assign state_words[tag*WORD +: WORD] = {active, count, fields};
    end
  endgenerate

  // 256-WAY READ
  // Tags of TAGS or more select the zero pad word, so they read as not in use.
  word_select #(
    .WIDTH       (WORD),
    .COUNT       (TAGS),
    .SELECT_BITS (9)
  ) u_lookup (
    .words  (state_words),
    .select (lookup_tag),
    .word   ({lookup_active, lookup_count, lookup_last_beat, lookup_peer})
  );

  // TAG MACROS
  wire [MACROS*64-1:0] macro_data;
  reg  [1:0]           read_macro;

  genvar index;

  generate
    for (index = 0; index < MACROS; index = index + 1) begin : g_tag_mem
      localparam [1:0] MACRO_ID = index;

      regfile_128x64 u_tag_mem (
        .clk           (clk),
        .read_enable   (lookup_valid & (lookup_tag[8:7] == MACRO_ID)),
        .read_address  (lookup_tag[6:0]),
        .read_data     (macro_data[index*64 +: 64]),
        .write_enable  (store_valid & (store_tag[8:7] == MACRO_ID)),
        .write_address (store_tag[6:0]),
        .write_data    (store_word)
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      read_macro <= 2'd0;
    end else begin
      read_macro <= lookup_tag[8:7];
    end
  end

  word_select #(
    .WIDTH       (64),
    .COUNT       (MACROS),
    .SELECT_BITS (2)
  ) u_macro_select (
    .words  (macro_data),
    .select (read_macro),
    .word   ({lookup_tail, lookup_dest})
  );

endmodule
