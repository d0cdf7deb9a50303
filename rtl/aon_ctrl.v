// Always-on control on the ungated clk: resets, clamps, engine reset, root clock gate and register routing.
module aon_ctrl #(
  parameter CLAMP_COPIES = 14
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  // RESETS ON CLK
  output wire        clk_reset_early_n,      // rst_n, asserted at once
  output wire        clk_reset_n,            // rst_n, asserted and released at clk edges
  output wire        reg_reset_n,            // reg_rst_n, asserted and released at clk edges
  // POWER SEQUENCER, ON REG_CLK
  input  wire        isolate_request,
  input  wire        reset_request,
  input  wire        stop_request,
  output wire        clamp_state,            // the clamp-enable flop
  output reg         reset_ack,
  output reg         drained_ack,
  output reg         clk_up,
  // ENGINE
  output wire        engine_clk,
  output wire        engine_reset_n,
  output reg         stop,
  output wire        clamps_open,
  output wire [CLAMP_COPIES-1:0] clamp_groups_open, // clamps_open of each clamp group
  input  wire        busy,                   // clamped
  input  wire        idle,                   // clamped
  input  wire        engine_rsp_ready,       // clamped
  input  wire        rsp_ready_status,       // clamped, closes at clk edges only
  input  wire        rsp_valid,
  output wire        rsp_ready,
  output wire        rsp_open,               // rsp_ready of the engine reaches the pin
  output reg         ereg_req,
  input  wire        ereg_ack,               // clamped
  input  wire [31:0] ereg_rdata,             // clamped
  // REGISTER ACCESS FROM REG_CDC
  input  wire        access_valid,
  input  wire        access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [13:0] access_addr,            // mapped addresses only
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] access_wdata,
  output reg         access_done,
  output reg  [31:0] access_rdata,
  // BASE TABLE
  output reg         base_request,
  output wire        base_write,
  output wire [7:0]  base_peer,
  output wire [63:0] base_write_data,
  input  wire        base_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] base_read_data          // bits 5:0 are written as 0
  /* verilator lint_on UNUSEDSIGNAL */
);

  // The engine reset is held this long after its last request. That also exceeds the two reg_clk periods (10 ns) of
  // the acknowledge synchronizer, so reset_ack seen high on reg_clk means that the reset, and so the clamps, still hold.
  localparam [4:0] RELEASE_CYCLES = 5'd16;

  // The engine runs this long between its reset release and the clamp opening, so busy and idle are settled.
  localparam [4:0] OPEN_CYCLES = 5'd16;

  // The engine has seen stop for this long before idle is taken, so a hand-over made just before stop is counted.
  localparam [3:0] DRAIN_CYCLES = 4'd8;

  localparam [2:0] ACCESS_IDLE = 3'd0;
  localparam [2:0] ACCESS_ENGINE = 3'd1;
  localparam [2:0] ACCESS_ENGINE_ACK = 3'd2;
  localparam [2:0] ACCESS_BASE = 3'd3;
  localparam [2:0] ACCESS_BASE_READ = 3'd4;

  wire reg_reset_early_n;
  wire isolate_held;
  wire reset_held;
  wire stop_held;

  reg        engine_reset;
  reg  [4:0] release_count;
  reg        clamp_open;
  reg  [CLAMP_COPIES-1:0] clamp_copy;
  reg  [4:0] open_count;
  reg  [3:0] drain_count;
  reg        gate_enable;
  reg        rsp_taken;
  reg  [2:0] access_state;
  reg [31:6] staged_low;

  // RESET SYNCHRONIZERS
  // The reset synchronizers assert at once. Their outputs are synchronized again before they reach the clamp,
  // engine reset and routing flops, so the clamps close at a clean clk edge and a port transfer is whole.
  cell_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (clk_reset_early_n)
  );

  cell_sync u_clk_reset_align (
    .clk      (clk),
    .data_in  (clk_reset_early_n),
    .data_out (clk_reset_n)
  );

  cell_reset_sync u_reg_reset_sync (
    .clk         (clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (reg_reset_early_n)
  );

  cell_sync u_reg_reset_align (
    .clk      (clk),
    .data_in  (reg_reset_early_n),
    .data_out (reg_reset_n)
  );

  // REQUEST SYNCHRONIZERS
  cell_sync u_isolate_sync (
    .clk      (clk),
    .data_in  (isolate_request),
    .data_out (isolate_held)
  );

  cell_sync u_reset_request_sync (
    .clk      (clk),
    .data_in  (reset_request),
    .data_out (reset_held)
  );

  cell_sync u_stop_sync (
    .clk      (clk),
    .data_in  (stop_request),
    .data_out (stop_held)
  );

  // ENGINE RESET AND CLAMPS
  wire hold_reset = reset_held || !reg_reset_n;
  wire open_wanted = !isolate_held && !hold_reset && !engine_reset;
  wire engine_access = access_state == ACCESS_ENGINE || access_state == ACCESS_ENGINE_ACK;
  wire open_done = open_count == OPEN_CYCLES - 5'd1;

  // A beat taken at the pin reaches busy two edges later, so the engine clock runs on through both edges.
  wire rsp_take = rsp_valid && rsp_ready_status && gate_enable;

  always @(posedge clk) begin
    if (!clk_reset_n) begin
      engine_reset <= 1'b1;
      release_count <= 5'd0;
      reset_ack <= 1'b1;
      clamp_open <= 1'b0;
      open_count <= 5'd0;
      stop <= 1'b0;
      drain_count <= 4'd0;
      drained_ack <= 1'b0;
      gate_enable <= 1'b0;
      rsp_taken <= 1'b0;
      clk_up <= 1'b0;
    end else begin
      clk_up <= 1'b1;

      reset_ack <= hold_reset;
      if (hold_reset) begin
        engine_reset <= 1'b1;
        release_count <= 5'd0;
      end else if (engine_reset) begin
        release_count <= release_count + 5'd1;
        if (release_count == RELEASE_CYCLES - 5'd1) begin
          engine_reset <= 1'b0;
        end
      end

      if (!open_wanted) begin
        clamp_open <= 1'b0;
        open_count <= 5'd0;
      end else if (!clamp_open) begin
        open_count <= open_count + 5'd1;
        if (open_done) begin
          clamp_open <= 1'b1;
        end
      end

      stop <= stop_held;
      if (!stop) begin
        drain_count <= 4'd0;
      end else if (drain_count != DRAIN_CYCLES) begin
        drain_count <= drain_count + 4'd1;
      end
      drained_ack <= stop && drain_count == DRAIN_CYCLES && idle;

      // The engine clock runs through the reset release, the clamp opening, a drain and any engine register access.
      // The reset term counts only once the sequencer has let the reset go, so no clock enters an unpowered engine.
      rsp_taken <= rsp_take;
      gate_enable <= (engine_reset && !hold_reset) || (open_wanted && !clamp_open) || busy || engine_access
                     || (stop && !drained_ack) || rsp_take || rsp_taken;
    end
  end

  // CLAMP ENABLE COPIES
  // Each clamp group has its own copy of clamp_open, so that the flow can place it beside its clamps. A copy holds
  // itself rather than following the open counter, so synthesis sees a different flop in each and keeps them all.
  // Every copy equals clamp_open in every cycle, since they share its reset and its open and close terms. Like
  // clamps_open, the enables of the port groups close at once with rst_n, and every enable is held open by scan_mode.
  // The last group feeds the base table and the read data, which keep their contents through rst_n. Its enable
  // closes only at a clk edge, so no input of the base macro changes between edges.
  always @(posedge clk) begin
    if (!clk_reset_n) begin
      clamp_copy <= {CLAMP_COPIES{1'b0}};
    end else begin
      clamp_copy <= {CLAMP_COPIES{open_wanted}} & (clamp_copy | {CLAMP_COPIES{open_done}});
    end
  end

  wire [CLAMP_COPIES-1:0] close_early_n = {1'b1, {(CLAMP_COPIES - 1){clk_reset_early_n}}};

  assign clamp_groups_open = (clamp_copy & close_early_n) | {CLAMP_COPIES{scan_mode}};

  assign clamp_state = clamp_open;
  // rst_n resets the DMA engine and the other clk ports too, so its assertion may close the clamps at once.
  assign clamps_open = (clamp_open && clk_reset_early_n) || scan_mode;
  assign engine_reset_n = !engine_reset || scan_mode;

  // No beat is taken while the engine clock is stopped.
  assign rsp_ready = engine_rsp_ready && gate_enable;
  assign rsp_open = clamps_open && gate_enable;

  // ROOT CLOCK GATE
  cell_icg u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // REGISTER ROUTING
  // Only mapped addresses arrive, so bit 12 alone tells the engine region from the base table.
  wire engine_target = access_addr[12];
  wire stage_low = !engine_target && access_write && !access_addr[2];

  reg        finish;
  reg [31:0] finish_data;

  always @(*) begin
    finish = 1'b0;
    finish_data = 32'd0;
    case (access_state)
      ACCESS_IDLE: begin
        finish = access_valid && !engine_target && stage_low;
      end
      ACCESS_ENGINE_ACK: begin
        finish = ereg_ack;
        finish_data = ereg_rdata;
      end
      ACCESS_BASE: begin
        finish = base_grant && access_write;
      end
      ACCESS_BASE_READ: begin
        finish = 1'b1;
        finish_data = access_addr[2] ? base_read_data[63:32] : {base_read_data[31:6], 6'd0};
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!clk_reset_n || !reg_reset_n) begin
      access_state <= ACCESS_IDLE;
      ereg_req <= 1'b0;
      base_request <= 1'b0;
      access_done <= 1'b0;
    end else begin
      ereg_req <= 1'b0;
      access_done <= finish;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            if (engine_target) begin
              access_state <= ACCESS_ENGINE;
            end else if (!stage_low) begin
              base_request <= 1'b1;
              access_state <= ACCESS_BASE;
            end
          end
        end

        ACCESS_ENGINE: begin
          if (clamp_open) begin
            ereg_req <= 1'b1;
            access_state <= ACCESS_ENGINE_ACK;
          end
        end

        ACCESS_ENGINE_ACK: begin
          if (ereg_ack) begin
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_BASE: begin
          if (base_grant) begin
            base_request <= 1'b0;
            access_state <= access_write ? ACCESS_IDLE : ACCESS_BASE_READ;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The read data is left alone by rst_n, so an acknowledge already crossing to reg_clk keeps its data.
  always @(posedge clk) begin
    if (!reg_reset_n) begin
      access_rdata <= 32'd0;
    end else if (finish) begin
      access_rdata <= finish_data;
    end
  end

  // BASE STAGING
  always @(posedge clk) begin
    if (!clk_reset_n) begin
      staged_low <= 26'd0;
    end else if (access_state == ACCESS_IDLE && access_valid && stage_low) begin
      staged_low <= access_wdata[31:6];
    end
  end

  assign base_write = access_write;
  assign base_peer = access_addr[10:3];
  assign base_write_data = {access_wdata, staged_low, 6'd0};

endmodule
