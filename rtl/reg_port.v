// Register port on reg_clk: handshake, address decode, error codes and the local registers.
module reg_port #(
  parameter TAGS = 256
) (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  output wire        reset_n,                // reg_clk domain reset for pwr_seq and reg_cdc
  // REGISTER BUS
  input  wire        reg_req,
  input  wire        reg_wr,
  input  wire [13:0] reg_addr,
  input  wire [15:0] reg_wdata,              // the widest local field
  output wire        reg_ack,
  output wire        reg_err,
  output wire [31:0] reg_rdata,
  // POWER SEQUENCER
  input  wire [2:0]  power_state,
  input  wire        power_good,             // pwr_ok after its synchronizer
  output reg         power_on,
  output reg         power_force,
  output reg  [15:0] settle_cycles,
  output wire        engine_access_pending,
  // CLK DOMAIN
  input  wire        clk_up,                 // clk domain out of reset, on clk
  output wire        launch,
  input  wire        response_valid,
  input  wire        response_error,
  input  wire [31:0] response_data
);

  localparam [2:0] STATE_ON = 3'd4;

  localparam [7:0] CODE_GOOD = 8'h00;
  localparam [7:0] CODE_READ_ONLY = 8'h05;
  localparam [7:0] CODE_UNMAPPED = 8'h06;
  localparam [7:0] CODE_NOT_READY = 8'h07;

  localparam [15:0] ID_TAGS = TAGS;

  wire clk_up_sync;

  reg        ack_flop;
  reg        err_flop;
  reg [31:0] rdata_flop;
  reg        waiting;
  reg        waiting_engine;
  reg        access_write;
  reg  [7:0] code;

  // RESET AND STATUS SYNCHRONIZERS
  cell_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (reset_n)
  );

  cell_sync u_clk_up_sync (
    .clk      (reg_clk),
    .data_in  (clk_up),
    .data_out (clk_up_sync)
  );

  // ADDRESS DECODE
  wire aligned = reg_addr[1:0] == 2'b00;
  wire local_region = reg_addr[13:4] == 10'd0;
  wire engine_region = reg_addr[13:12] == 2'b01;
  wire engine_config = engine_region && reg_addr[11:5] == 7'd0 && reg_addr[4:2] <= 3'd5;
  wire engine_post = engine_region && reg_addr[11:5] == 7'd1 && reg_addr[4:2] <= 3'd5;
  wire engine_bytes = engine_region && reg_addr[11:10] == 2'b01;
  wire base_region = reg_addr[13:11] == 3'b100;

  wire needs_engine = engine_config || engine_post || engine_bytes;
  wire mapped = aligned && (local_region || needs_engine || base_region);
  wire read_only = (local_region && !reg_addr[3]) || (engine_config && reg_addr[4]) || engine_bytes;

  wire engine_ready = power_state == STATE_ON && clk_up_sync;
  wire not_ready = (needs_engine && !engine_ready) || (base_region && !clk_up_sync);

  reg [7:0] start_code;

  always @(*) begin
    if (!mapped) begin
      start_code = CODE_UNMAPPED;
    end else if (reg_wr && read_only) begin
      start_code = CODE_READ_ONLY;
    end else if (not_ready) begin
      start_code = CODE_NOT_READY;
    end else begin
      start_code = CODE_GOOD;
    end
  end

  // LOCAL READ DATA
  reg [31:0] local_data;

  always @(*) begin
    case (reg_addr[3:2])
      2'd0:    local_data = {16'hA2A0, ID_TAGS};
      2'd1:    local_data = {19'd0, power_good, clk_up_sync, power_state, code};
      2'd2:    local_data = {30'd0, power_force, power_on};
      default: local_data = {16'd0, settle_cycles};
    endcase
  end

  // HANDSHAKE
  // reg_req is sampled only while reg_ack is low, so a request held through the acknowledge starts again one cycle later.
  wire start = reg_req && !ack_flop && !waiting;
  wire start_good = start && start_code == CODE_GOOD;

  assign launch = start_good && !local_region;

  // The acknowledge is cut by the reset synchronizer at once, so no access is acknowledged while the port is in reset.
  assign reg_ack = ack_flop && reset_n;
  assign reg_err = err_flop && reset_n;
  assign reg_rdata = rdata_flop & {32{reset_n}};
  assign engine_access_pending = waiting && waiting_engine;

  always @(posedge reg_clk) begin
    if (!reset_n) begin
      ack_flop <= 1'b0;
      err_flop <= 1'b0;
      rdata_flop <= 32'd0;
      waiting <= 1'b0;
      waiting_engine <= 1'b0;
      access_write <= 1'b0;
      code <= CODE_GOOD;
    end else if (start) begin
      access_write <= reg_wr;
      if (start_code != CODE_GOOD) begin
        ack_flop <= 1'b1;
        err_flop <= 1'b1;
        rdata_flop <= 32'd0;
        code <= start_code;
      end else if (local_region) begin
        ack_flop <= 1'b1;
        err_flop <= 1'b0;
        rdata_flop <= reg_wr ? 32'd0 : local_data;
        code <= CODE_GOOD;
      end else begin
        ack_flop <= 1'b0;
        err_flop <= 1'b0;
        rdata_flop <= 32'd0;
        waiting <= 1'b1;
        waiting_engine <= needs_engine;
      end
    end else if (waiting && response_valid) begin
      ack_flop <= 1'b1;
      err_flop <= response_error;
      rdata_flop <= (response_error || access_write) ? 32'd0 : response_data;
      waiting <= 1'b0;
      waiting_engine <= 1'b0;
      code <= response_error ? CODE_NOT_READY : CODE_GOOD;
    end else begin
      ack_flop <= 1'b0;
      err_flop <= 1'b0;
      rdata_flop <= 32'd0;
    end
  end

  // LOCAL REGISTERS
  always @(posedge reg_clk) begin
    if (!reset_n) begin
      power_on <= 1'b0;
      power_force <= 1'b0;
      settle_cycles <= 16'h0040;
    end else if (start_good && local_region && reg_wr) begin
      if (reg_addr[3:2] == 2'd2) begin
        power_on <= reg_wdata[0];
        power_force <= reg_wdata[1];
      end
      if (reg_addr[3:2] == 2'd3) begin
        settle_cycles <= reg_wdata[15:0];
      end
    end
  end

endmodule
