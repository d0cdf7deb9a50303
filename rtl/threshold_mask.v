// 256-bit mask whose bit p is set when p is at or above an 8-bit value, built from two 16-way decodes.
module threshold_mask (
  input  wire [7:0]   value,
  output wire [255:0] mask
);

  wire [15:0] high_above;                    // high nibble of p is above that of value
  wire [15:0] high_equal;
  wire [15:0] low_at_or_above;

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_nibble
      localparam [3:0] NIBBLE = index;
      assign high_equal[index] = NIBBLE == value[7:4];
      if (index == 0) begin : g_bottom
        assign high_above[index] = 1'b0;
        assign low_at_or_above[index] = value[3:0] == 4'd0;
      end else if (index == 15) begin : g_top
        assign high_above[index] = value[7:4] != 4'd15;
        assign low_at_or_above[index] = 1'b1;
      end else begin : g_middle
        assign high_above[index] = NIBBLE > value[7:4];
        assign low_at_or_above[index] = NIBBLE >= value[3:0];
      end
    end

    for (index = 0; index < 256; index = index + 1) begin : g_bit
      assign mask[index] = high_above[index/16] | (high_equal[index/16] & low_at_or_above[index%16]);
    end
  endgenerate

endmodule
