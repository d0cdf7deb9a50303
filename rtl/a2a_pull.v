// All-to-all pull engine: the switched engine and its always-on register port, sequencer, clamps and tables.
module a2a_pull #(
  parameter TAGS = 128
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  // RESPONSES
  input  wire         rsp_valid,
  input  wire [31:0]  rsp_hdr,
  input  wire [511:0] rsp_data,
  output wire         rsp_ready,
  // HOST WRITES
  output wire         dma_valid,
  output wire [63:0]  dma_addr,
  output wire [511:0] dma_data,
  output wire [63:0]  dma_be,
  input  wire         dma_ready,
  // REQUESTS
  output wire         req_valid,
  output wire [127:0] req_desc,
  input  wire         req_ready,
  // CREDITS
  input  wire [7:0]   crd_count,
  // COMPLETIONS
  output wire         cpl_valid,
  output wire [31:0]  cpl_data,
  input  wire         cpl_ready,
  // REGISTER PORT
  input  wire         reg_req,
  input  wire         reg_wr,
  input  wire [13:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire         reg_err,
  output wire [31:0]  reg_rdata,
  // POWER CONTROL
  output wire         pwr_req,
  input  wire         pwr_ok,
  // TEST
  input  wire         scan_en,
  input  wire         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [17:0]  scan_in,               // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [17:0]  scan_out
);

  localparam CLAMP_COPIES = 14;             // clamp groups beside clamps_open, each with its own enable flop

  // REG_CLK DOMAIN
  wire        reg_reset_n;
  wire [2:0]  power_state;
  wire        power_good;
  wire        power_on;
  wire        power_force;
  wire [15:0] settle_cycles;
  wire        engine_access_pending;
  wire        launch;
  wire        response_valid;
  wire        response_error;
  wire [31:0] response_data;
  wire        isolate_request;
  wire        reset_request;
  wire        stop_request;

  // CLK DOMAIN
  wire        clk_reset_early_n;
  wire        clk_reset_n;
  wire        reg_reset_clk_n;
  wire        clamp_state;
  wire        reset_ack;
  wire        drained_ack;
  wire        clk_up;
  wire        clamps_open;
  wire [CLAMP_COPIES-1:0] clamp_groups_open;
  wire        access_valid;
  wire        access_write;
  wire [13:0] access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;
  wire        base_request;
  wire        base_write;
  wire [7:0]  base_peer;
  wire [63:0] base_write_data;
  wire        base_grant;
  wire [63:0] base_data;
  wire [15:0] credit_count;

  // ENGINE BOUNDARY
  wire         engine_clk;
  wire         engine_reset_n;
  wire         engine_stop;
  wire         engine_rsp_open;
  wire         ereg_req;
  wire         engine_rsp_ready;
  wire         engine_dma_valid;
  wire [63:0]  engine_dma_addr;
  wire [511:0] engine_dma_data;
  wire [63:0]  engine_dma_be;
  wire         engine_req_valid;
  wire [127:0] engine_req_desc;
  wire         engine_cpl_valid;
  wire [31:0]  engine_cpl_data;
  wire [6:0]   engine_credit_take;
  wire         engine_base_read;
  wire [7:0]   engine_base_peer;
  wire         engine_ereg_ack;
  wire [31:0]  engine_ereg_rdata;
  wire         engine_busy;
  wire         engine_idle;

  wire         rsp_ready_clamped;
  wire         rsp_ready_status;
  wire [6:0]   credit_take;
  wire         base_read;
  wire [7:0]   base_read_peer;
  wire         ereg_ack;
  wire [31:0]  ereg_rdata;
  wire         busy;
  wire         idle;

  assign scan_out = 18'd0;

  // REGISTER PORT
  reg_port #(
    .TAGS (TAGS)
  ) u_reg_port (
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .reset_n               (reg_reset_n),
    .reg_req               (reg_req),
    .reg_wr                (reg_wr),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata[15:0]),
    .reg_ack               (reg_ack),
    .reg_err               (reg_err),
    .reg_rdata             (reg_rdata),
    .power_state           (power_state),
    .power_good            (power_good),
    .power_on              (power_on),
    .power_force           (power_force),
    .settle_cycles         (settle_cycles),
    .engine_access_pending (engine_access_pending),
    .clk_up                (clk_up),
    .launch                (launch),
    .response_valid        (response_valid),
    .response_error        (response_error),
    .response_data         (response_data)
  );

  // POWER SEQUENCER
  pwr_seq u_pwr_seq (
    .reg_clk               (reg_clk),
    .reset_n               (reg_reset_n),
    .power_on              (power_on),
    .power_force           (power_force),
    .settle_cycles         (settle_cycles),
    .engine_access_pending (engine_access_pending),
    .power_state           (power_state),
    .power_good            (power_good),
    .pwr_req               (pwr_req),
    .pwr_ok                (pwr_ok),
    .isolate_request       (isolate_request),
    .reset_request         (reset_request),
    .stop_request          (stop_request),
    .clamp_state           (clamp_state),
    .reset_ack             (reset_ack),
    .drained_ack           (drained_ack)
  );

  // REGISTER CROSSING
  reg_cdc u_reg_cdc (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .rst_n             (rst_n),
    .launch            (launch),
    .launch_write      (reg_wr),
    .launch_addr       (reg_addr),
    .launch_wdata      (reg_wdata),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_data     (response_data),
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
    .reg_reset_clk_n   (reg_reset_clk_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  // ALWAYS-ON CONTROL
  aon_ctrl #(
    .CLAMP_COPIES (CLAMP_COPIES)
  ) u_aon_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .clk_reset_early_n (clk_reset_early_n),
    .clk_reset_n       (clk_reset_n),
    .reg_reset_n       (reg_reset_clk_n),
    .isolate_request   (isolate_request),
    .reset_request     (reset_request),
    .stop_request      (stop_request),
    .clamp_state       (clamp_state),
    .reset_ack         (reset_ack),
    .drained_ack       (drained_ack),
    .clk_up            (clk_up),
    .engine_clk        (engine_clk),
    .engine_reset_n    (engine_reset_n),
    .stop              (engine_stop),
    .clamps_open       (clamps_open),
    .clamp_groups_open (clamp_groups_open),
    .busy              (busy),
    .idle              (idle),
    .engine_rsp_ready  (rsp_ready_clamped),
    .rsp_ready_status  (rsp_ready_status),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_open          (engine_rsp_open),
    .ereg_req          (ereg_req),
    .ereg_ack          (ereg_ack),
    .ereg_rdata        (ereg_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .base_request      (base_request),
    .base_write        (base_write),
    .base_peer         (base_peer),
    .base_write_data   (base_write_data),
    .base_grant        (base_grant),
    .base_read_data    (base_data)
  );

  // BASE TABLE
  base_table u_base_table (
    .clk              (clk),
    .engine_read      (base_read),
    .engine_peer      (base_read_peer),
    .read_data        (base_data),
    .register_request (base_request),
    .register_write   (base_write),
    .register_peer    (base_peer),
    .register_data    (base_write_data),
    .register_grant   (base_grant)
  );

  // CREDITS
  // The counter takes the early copy of rst_n, so crd_count is sampled from the third clk edge after rst_n rises
  // and added at the fourth.
  credit u_credit (
    .clk          (clk),
    .reset_n      (clk_reset_early_n),
    .crd_count    (crd_count),
    .credit_take  (credit_take),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .clamps_open  (clamps_open),
    .credit_count (credit_count)
  );

  // ENGINE
  a2a_engine #(
    .TAGS (TAGS)
  ) u_engine (
    .clk          (engine_clk),
    .reset_n      (engine_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .rsp_valid    (rsp_valid),
    .rsp_hdr      (rsp_hdr),
    .rsp_data     (rsp_data),
    .rsp_ready    (engine_rsp_ready),
    .dma_valid    (engine_dma_valid),
    .dma_addr     (engine_dma_addr),
    .dma_data     (engine_dma_data),
    .dma_be       (engine_dma_be),
    .dma_ready    (dma_ready),
    .req_valid    (engine_req_valid),
    .req_desc     (engine_req_desc),
    .req_ready    (req_ready),
    .cpl_valid    (engine_cpl_valid),
    .cpl_data     (engine_cpl_data),
    .cpl_ready    (cpl_ready),
    .credit_count (credit_count),
    .credit_take  (engine_credit_take),
    .base_read    (engine_base_read),
    .base_peer    (engine_base_peer),
    .base_data    (base_data),
    .ereg_req     (ereg_req),
    .ereg_write   (access_write),
    .ereg_addr    (access_addr),
    .ereg_wdata   (access_wdata),
    .ereg_ack     (engine_ereg_ack),
    .ereg_rdata   (engine_ereg_rdata),
    .stop         (engine_stop),
    .rsp_open     (engine_rsp_open),
    .busy         (engine_busy),
    .idle         (engine_idle)
  );

  // ISOLATION CLAMPS
  // Each group of at most 65 clamps takes its own copy of the clamp enable, so no enable net spans the block. The
  // rsp_ready and credit clamps take clamps_open, the enable of clamp_open itself, which the credit counter reads too.
  iso_clamp #(
    .WIDTH (1)
  ) u_clamp_rsp (
    .data_in  (engine_rsp_ready),
    .open     (clamps_open),
    .data_out (rsp_ready_clamped)
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data0 (
    .data_in  (engine_dma_data[63:0]),
    .open     (clamp_groups_open[0]),
    .data_out (dma_data[63:0])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data1 (
    .data_in  (engine_dma_data[127:64]),
    .open     (clamp_groups_open[1]),
    .data_out (dma_data[127:64])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data2 (
    .data_in  (engine_dma_data[191:128]),
    .open     (clamp_groups_open[2]),
    .data_out (dma_data[191:128])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data3 (
    .data_in  (engine_dma_data[255:192]),
    .open     (clamp_groups_open[3]),
    .data_out (dma_data[255:192])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data4 (
    .data_in  (engine_dma_data[319:256]),
    .open     (clamp_groups_open[4]),
    .data_out (dma_data[319:256])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data5 (
    .data_in  (engine_dma_data[383:320]),
    .open     (clamp_groups_open[5]),
    .data_out (dma_data[383:320])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data6 (
    .data_in  (engine_dma_data[447:384]),
    .open     (clamp_groups_open[6]),
    .data_out (dma_data[447:384])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_data7 (
    .data_in  (engine_dma_data[511:448]),
    .open     (clamp_groups_open[7]),
    .data_out (dma_data[511:448])
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_dma_be (
    .data_in  (engine_dma_be),
    .open     (clamp_groups_open[8]),
    .data_out (dma_be)
  );

  iso_clamp #(
    .WIDTH (65)
  ) u_clamp_dma_addr (
    .data_in  ({engine_dma_valid, engine_dma_addr}),
    .open     (clamp_groups_open[9]),
    .data_out ({dma_valid, dma_addr})
  );

  iso_clamp #(
    .WIDTH (65)
  ) u_clamp_req_high (
    .data_in  ({engine_req_valid, engine_req_desc[127:64]}),
    .open     (clamp_groups_open[10]),
    .data_out ({req_valid, req_desc[127:64]})
  );

  iso_clamp #(
    .WIDTH (64)
  ) u_clamp_req_low (
    .data_in  (engine_req_desc[63:0]),
    .open     (clamp_groups_open[11]),
    .data_out (req_desc[63:0])
  );

  iso_clamp #(
    .WIDTH (33)
  ) u_clamp_cpl (
    .data_in  ({engine_cpl_valid, engine_cpl_data}),
    .open     (clamp_groups_open[12]),
    .data_out ({cpl_valid, cpl_data})
  );

  iso_clamp #(
    .WIDTH (7)
  ) u_clamp_credit (
    .data_in  (engine_credit_take),
    .open     (clamps_open),
    .data_out (credit_take)
  );

  iso_clamp #(
    .WIDTH (9)
  ) u_clamp_base (
    .data_in  ({engine_base_read, engine_base_peer}),
    .open     (clamp_groups_open[13]),
    .data_out ({base_read, base_read_peer})
  );

  iso_clamp #(
    .WIDTH (33)
  ) u_clamp_ereg (
    .data_in  ({engine_ereg_ack, engine_ereg_rdata}),
    .open     (clamp_groups_open[13]),
    .data_out ({ereg_ack, ereg_rdata})
  );

  iso_clamp #(
    .WIDTH (3)
  ) u_clamp_status (
    .data_in  ({engine_rsp_ready, engine_busy, engine_idle}),
    .open     (clamp_groups_open[13]),
    .data_out ({rsp_ready_status, busy, idle})
  );

endmodule
