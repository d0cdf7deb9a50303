// Power sequencer of the engine rail on reg_clk: regulator handshake, clamps, engine reset and drain.
module pwr_seq (
  input  wire        reg_clk,
  input  wire        reset_n,
  // CONTROL REGISTERS
  input  wire        power_on,
  input  wire        power_force,
  input  wire [15:0] settle_cycles,
  input  wire        engine_access_pending,
  output reg  [2:0]  power_state,
  output wire        power_good,             // pwr_ok after its synchronizer
  // REGULATOR
  output reg         pwr_req,
  input  wire        pwr_ok,
  // REQUESTS TO AON_CTRL
  output reg         isolate_request,
  output reg         reset_request,
  output reg         stop_request,
  // ACKNOWLEDGES FROM AON_CTRL, ON CLK
  input  wire        clamp_state,            // 1 while the clamps are open
  input  wire        reset_ack,
  input  wire        drained_ack
);

  localparam [2:0] STATE_OFF = 3'd0;
  localparam [2:0] STATE_WAIT_OK = 3'd1;
  localparam [2:0] STATE_SETTLE = 3'd2;
  localparam [2:0] STATE_RELEASE = 3'd3;
  localparam [2:0] STATE_ON = 3'd4;
  localparam [2:0] STATE_DRAIN = 3'd5;
  localparam [2:0] STATE_ISOLATE = 3'd6;
  localparam [2:0] STATE_WAIT_LOW = 3'd7;

  // pwr_ok is trusted as low only from the third edge after pwr_req fell, once the synchronizer holds a sample
  // taken after the fall.
  localparam [15:0] LOW_CYCLES = 16'd2;

  wire clamps_opened;
  wire engine_held;
  wire engine_drained;

  reg [15:0] cycle_count;

  // SYNCHRONIZERS
  cell_sync u_pwr_ok_sync (
    .clk      (reg_clk),
    .data_in  (pwr_ok),
    .data_out (power_good)
  );

  cell_sync u_clamp_sync (
    .clk      (reg_clk),
    .data_in  (clamp_state),
    .data_out (clamps_opened)
  );

  wire clamps_closed = !clamps_opened;

  cell_sync u_reset_ack_sync (
    .clk      (reg_clk),
    .data_in  (reset_ack),
    .data_out (engine_held)
  );

  cell_sync u_drained_ack_sync (
    .clk      (reg_clk),
    .data_in  (drained_ack),
    .data_out (engine_drained)
  );

  // SEQUENCER
  always @(posedge reg_clk) begin
    if (!reset_n) begin
      power_state <= STATE_WAIT_LOW;
      isolate_request <= 1'b1;
      reset_request <= 1'b1;
      stop_request <= 1'b0;
      cycle_count <= 16'd0;
      // aon_ctrl closes the clamps and asserts the engine reset from its own copy of reg_rst_n. pwr_req is held
      // until both are acknowledged, which can happen during the reset or, for a short reset, in WAIT_LOW after it.
      pwr_req <= pwr_req && !(clamps_closed && engine_held);
    end else begin
      case (power_state)
        STATE_OFF: begin
          if (power_on) begin
            pwr_req <= 1'b1;
            power_state <= STATE_WAIT_OK;
          end
        end

        STATE_WAIT_OK: begin
          if (!power_on) begin
            pwr_req <= 1'b0;
            cycle_count <= 16'd0;
            power_state <= STATE_WAIT_LOW;
          end else if (power_good) begin
            cycle_count <= 16'd0;
            power_state <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          if (!power_on) begin
            stop_request <= 1'b1;
            power_state <= STATE_ISOLATE;
          end else if (cycle_count >= settle_cycles) begin
            reset_request <= 1'b0;
            isolate_request <= 1'b0;
            power_state <= STATE_RELEASE;
          end else begin
            cycle_count <= cycle_count + 16'd1;
          end
        end

        // aon_ctrl releases the engine reset first and opens the clamps after it.
        STATE_RELEASE: begin
          if (!clamps_closed) begin
            power_state <= STATE_ON;
          end
        end

        STATE_ON: begin
          if (!power_on) begin
            stop_request <= 1'b1;
            power_state <= power_force ? STATE_ISOLATE : STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (power_force || engine_drained) begin
            power_state <= STATE_ISOLATE;
          end
        end

        // aon_ctrl closes the clamps no later than it asserts the engine reset.
        STATE_ISOLATE: begin
          if (!engine_access_pending) begin
            isolate_request <= 1'b1;
            reset_request <= 1'b1;
          end
          if (isolate_request && clamps_closed && engine_held) begin
            pwr_req <= 1'b0;
            stop_request <= 1'b0;
            cycle_count <= 16'd0;
            power_state <= STATE_WAIT_LOW;
          end
        end

        default: begin
          if (pwr_req) begin
            if (clamps_closed && engine_held) begin
              pwr_req <= 1'b0;
            end
            cycle_count <= 16'd0;
          end else if (cycle_count < LOW_CYCLES) begin
            cycle_count <= cycle_count + 16'd1;
          end else if (!power_good) begin
            power_state <= STATE_OFF;
          end
        end
      endcase
    end
  end

endmodule
