// Register access crossing between reg_clk and clk by request and acknowledge toggles with held data.
module reg_cdc (
  // REG_CLK HALF
  input  wire        reg_clk,
  input  wire        reg_reset_n,
  input  wire        rst_n,
  input  wire        launch,
  input  wire        launch_write,
  input  wire [13:0] launch_addr,
  input  wire [31:0] launch_wdata,
  output wire        response_valid,
  output wire        response_error,         // the clk domain entered reset, ends with 0x07
  output wire [31:0] response_data,
  // CLK HALF
  input  wire        clk,
  input  wire        clk_reset_n,            // rst_n on clk, asserted at a clk edge
  input  wire        reg_reset_clk_n,        // reg_rst_n on clk, asserted at a clk edge
  output reg         access_valid,
  output reg         access_write,
  output reg  [13:0] access_addr,
  output reg  [31:0] access_wdata,
  input  wire        access_done,
  input  wire [31:0] access_rdata            // held by aon_ctrl until its next access
);

  wire clk_reset_reg_n;
  wire request_sync;
  wire ack_sync;

  reg        request_toggle;
  reg        request_write;
  reg [13:0] request_addr;
  reg [31:0] request_wdata;
  reg        ack_seen;
  reg        pending;
  reg        clk_down;
  reg        abort;

  reg        request_seen;
  reg        ack_toggle;

  // SYNCHRONIZERS
  cell_reset_sync u_clk_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (clk_reset_reg_n)
  );

  cell_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  cell_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  // REG_CLK HALF
  // clk_down registers rst_n once, so one flop takes the asynchronous assertion. It reaches the reset branch
  // before the acknowledge toggle, cleared by the same reset on clk, can pass its two-stage synchronizer.
  wire ack_event = pending && ack_sync != ack_seen && !clk_down;

  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      clk_down <= 1'b0;
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
      pending <= 1'b0;
      abort <= 1'b0;
    end else begin
      clk_down <= !clk_reset_reg_n;
      if (clk_down) begin
        request_toggle <= 1'b0;
        ack_seen <= 1'b0;
        pending <= 1'b0;
        abort <= pending || launch;
      end else begin
        abort <= 1'b0;
        if (launch) begin
          request_toggle <= !request_toggle;
          pending <= 1'b1;
        end else if (ack_event) begin
          ack_seen <= ack_sync;
          pending <= 1'b0;
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_write <= 1'b0;
      request_addr <= 14'd0;
      request_wdata <= 32'd0;
    end else if (launch) begin
      request_write <= launch_write;
      request_addr <= launch_addr;
      request_wdata <= launch_wdata;
    end
  end

  assign response_valid = ack_event || abort;
  assign response_error = abort;
  assign response_data = access_rdata;

  // CLK HALF
  // Every flop of this half takes the edge-aligned resets, as aon_ctrl does. The held fields reach the address and
  // data pins of the base macro, so a reset that asserts between edges must not cut a load of them in half.
  wire request_event = request_sync != request_seen;

  always @(posedge clk) begin
    if (!clk_reset_n || !reg_reset_clk_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      access_valid <= request_event;
      if (request_event) begin
        request_seen <= request_sync;
      end
      if (access_done) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  always @(posedge clk) begin
    if (!clk_reset_n || !reg_reset_clk_n) begin
      access_write <= 1'b0;
      access_addr <= 14'd0;
      access_wdata <= 32'd0;
    end else if (request_event) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

endmodule
