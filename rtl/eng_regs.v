// Engine registers: configuration, status, posting and byte-count reads.
module eng_regs (
  input  wire        clk,
  input  wire        reset_n,
  // REGISTER ACCESS
  input  wire        ereg_req,
  input  wire        ereg_write,
  input  wire [13:0] ereg_addr,
  input  wire [31:0] ereg_wdata,
  output reg         ereg_ack,
  output reg  [31:0] ereg_rdata,
  // CONFIGURATION
  output reg  [8:0]  peer_count,
  output reg  [7:0]  rotation,
  output reg         rotation_load,
  output reg  [7:0]  inflight_cap,
  output reg  [15:0] quiet_time,
  // STATUS
  input  wire        quiet,
  input  wire        idle,
  input  wire        stop,
  input  wire [8:0]  tags_in_use,
  input  wire [8:0]  active_peers,
  input  wire [15:0] credit_count,
  // POSTING
  output wire [7:0]  post_peer,
  output wire [57:0] post_address,
  output wire [31:0] post_key,
  output wire [23:0] post_length,
  output wire [15:0] post_queue_pair,
  input  wire        post_active,            // post_peer is active
  output wire        post_request,           // write the cursor words
  input  wire        post_grant,
  output wire        activate,
  output wire        activate_last,          // the posted length fits one read
  // BYTE COUNTS
  output wire        count_request,
  output wire        count_clear,
  output wire [7:0]  count_peer,
  input  wire        count_grant,
  input  wire [23:0] count_data
);

  // REGISTER OFFSETS
  localparam [9:0] PEER_COUNT   = 10'h000;
  localparam [9:0] ROTATION     = 10'h001;
  localparam [9:0] INFLIGHT_CAP = 10'h002;
  localparam [9:0] QUIET_TIME   = 10'h003;
  localparam [9:0] ENG_STATUS   = 10'h004;
  localparam [9:0] CREDITS      = 10'h005;
  localparam [9:0] POST_ADDR_LO = 10'h008;
  localparam [9:0] POST_ADDR_HI = 10'h009;
  localparam [9:0] POST_KEY     = 10'h00A;
  localparam [9:0] POST_LENGTH  = 10'h00B;
  localparam [9:0] POST_QP      = 10'h00C;
  localparam [9:0] POST         = 10'h00D;

  // STATES
  localparam [2:0] WAIT       = 3'd0;
  localparam [2:0] DECODE     = 3'd1;
  localparam [2:0] CURSOR     = 3'd2;
  localparam [2:0] CLEAR      = 3'd3;
  localparam [2:0] ACTIVATE   = 3'd4;
  localparam [2:0] COUNT      = 3'd5;
  localparam [2:0] COUNT_DATA = 3'd6;

  reg  [2:0]  state;
  reg         access_write;
  reg  [9:0]  word;                        // address bits 11:2
  reg  [31:0] access_data;

  reg  [25:0] address_low;
  reg  [31:0] address_high;
  reg  [31:0] key;
  reg  [23:0] length;
  reg  [15:0] queue_pair;
  reg  [7:0]  last_peer;
  reg         rejected;

  wire        bytes_access;
  wire [3:0]  unused_address;
  wire        rejects;
  wire        post_taken;
  wire        count_access;
  wire        finish;
  reg  [31:0] read_value;

  // Only mapped engine addresses arrive, so bits 13:12 and 1:0 carry nothing. BYTES[p] is at 0x1400 + 4p.
  assign bytes_access = word[8];
  assign unused_address = {ereg_addr[13:12], ereg_addr[1:0]};

  assign post_peer = access_data[7:0];
  assign post_address = {address_high, address_low};
  assign post_key = key;
  assign post_length = length;
  assign post_queue_pair = queue_pair;
  assign rejects = ({1'b0, post_peer} >= peer_count) | post_active | (length == 24'd0);
  assign post_taken = access_write & (word == POST) & ~rejects;
  assign count_access = ~access_write & bytes_access;

  assign post_request = state == CURSOR;
  assign count_request = (state == CLEAR) | (state == COUNT);
  assign count_clear = state == CLEAR;
  assign count_peer = (state == CLEAR) ? post_peer : word[7:0];
  assign activate = state == ACTIVATE;
  assign activate_last = length <= 24'd4096;

  // ACCESS SEQUENCE
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT;
      access_write <= 1'b0;
      word <= 10'd0;
      access_data <= 32'd0;
    end else begin
      case (state)
        WAIT: begin
          if (ereg_req) begin
            state <= DECODE;
            access_write <= ereg_write;
            word <= ereg_addr[11:2];
            access_data <= ereg_wdata;
          end
        end
        DECODE: begin
          if (post_taken) begin
            state <= CURSOR;
          end else if (count_access) begin
            state <= COUNT;
          end else begin
            state <= WAIT;
          end
        end
        CURSOR: begin
          if (post_grant) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (count_grant) begin
            state <= ACTIVATE;
          end
        end
        COUNT: begin
          if (count_grant) begin
            state <= COUNT_DATA;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // REGISTER WRITES
  always @(posedge clk) begin
    if (!reset_n) begin
      peer_count <= 9'h100;
      rotation <= 8'h00;
      rotation_load <= 1'b0;
      inflight_cap <= 8'h10;
      quiet_time <= 16'h4000;
      address_low <= 26'd0;
      address_high <= 32'd0;
      key <= 32'd0;
      length <= 24'd0;
      queue_pair <= 16'd0;
      last_peer <= 8'd0;
      rejected <= 1'b0;
    end else begin
      rotation_load <= 1'b0;
      if ((state == DECODE) & access_write & ~bytes_access) begin
        case (word)
          PEER_COUNT: peer_count <= access_data[8:0];
          ROTATION: begin
            rotation <= access_data[7:0];
            rotation_load <= 1'b1;
          end
          INFLIGHT_CAP: inflight_cap <= access_data[7:0];
          QUIET_TIME: quiet_time <= access_data[15:0];
          POST_ADDR_LO: address_low <= access_data[31:6];
          POST_ADDR_HI: address_high <= access_data;
          POST_KEY: key <= access_data;
          POST_LENGTH: length <= access_data[23:0];
          POST_QP: queue_pair <= access_data[15:0];
          POST: begin
            last_peer <= access_data[7:0];
            rejected <= rejects;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // READ DATA
  always @(*) begin
    case (word)
      PEER_COUNT: read_value = {23'd0, peer_count};
      ROTATION: read_value = {24'd0, rotation};
      INFLIGHT_CAP: read_value = {24'd0, inflight_cap};
      QUIET_TIME: read_value = {16'd0, quiet_time};
      ENG_STATUS: read_value = {7'd0, active_peers, 3'd0, tags_in_use, 1'b0, stop, idle, quiet};
      CREDITS: read_value = {16'd0, credit_count};
      POST_ADDR_LO: read_value = {address_low, 6'd0};
      POST_ADDR_HI: read_value = address_high;
      POST_KEY: read_value = key;
      POST_LENGTH: read_value = {8'd0, length};
      POST_QP: read_value = {16'd0, queue_pair};
      POST: read_value = {23'd0, rejected, last_peer};
      default: read_value = 32'd0;
    endcase
  end

  // ACKNOWLEDGE
  assign finish = ((state == DECODE) & ~post_taken & ~count_access) | (state == ACTIVATE) | (state == COUNT_DATA);

  always @(posedge clk) begin
    if (!reset_n) begin
      ereg_ack <= 1'b0;
      ereg_rdata <= 32'd0;
    end else begin
      ereg_ack <= finish;
      if (finish & ~access_write) begin
        ereg_rdata <= (state == COUNT_DATA) ? {8'd0, count_data} : read_value;
      end else begin
        ereg_rdata <= 32'd0;
      end
    end
  end

endmodule
