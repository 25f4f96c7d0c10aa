module npb_core
  import npb_pkg::*;
#(
  parameter int ANALYZERS = 4,
  parameter int TAPS      = 8 - ANALYZERS
) (
  input  logic                 clk,
  input  logic                 reset_root,

  input  stream32_t            rx_data              [TAPS],
  input  logic                 rx_valid             [TAPS],
  output logic                 rx_ready             [TAPS],

  output stream32_t            tx_data              [ANALYZERS],
  output logic                 tx_valid             [ANALYZERS],
  input  logic                 tx_ready             [ANALYZERS],

  input  logic [ANALYZERS-1:0] analyzer_link,

  output sram_req_t            sram_request         [3],
  output logic                 sram_request_valid   [3],
  input  logic                 sram_request_ready   [3],
  input  sram_rsp_t            sram_response        [3],
  input  logic                 sram_response_valid  [3],
  input  logic                 sram_restart,

  input  reg_request_t         reg_request,
  output logic [31:0]          reg_rdata            [4],
  output logic                 flush_busy,
  output logic [3:0]           irq_events,
  output logic                 any_analyzer_live
);

  localparam int SRAM_TABLE   = 0;
  localparam int SRAM_PENDING = 1;
  localparam int SRAM_SCRUB   = 2;

  // lanes to table engine
  engine_request_t [TAPS-1:0] engine_request;
  logic            [TAPS-1:0] engine_request_valid;
  logic            [TAPS-1:0] engine_request_ready;
  engine_response_t engine_response;
  logic             engine_response_valid;

  // lanes to crossbar
  logic [ANALYZERS:0] egress_want         [TAPS];
  logic [ANALYZERS:0] egress_grant        [TAPS];
  stream64_t          egress_data         [TAPS];
  logic               egress_valid        [TAPS];
  logic               egress_ready        [TAPS];
  logic [15:0]        egress_queue_number [TAPS];

  logic [31:0] lane_rdata   [TAPS];
  logic [31:0] queue_rdata  [ANALYZERS];
  logic [31:0] engine_rdata;
  logic [31:0] pending_rdata;

  // parser lanes
  for (genvar lane = 0; lane < TAPS; lane++) begin : lanes
    logic reset;

    core_reset_leaf reset_stage (.clk, .reset_in(reset_root), .reset_out(reset));

    parser_lane #(
      .ANALYZERS (ANALYZERS),
      .LANE      (lane)
    ) parser (
      .clk                 (clk),
      .reset               (reset),
      .rx_data             (rx_data[lane]),
      .rx_valid            (rx_valid[lane]),
      .rx_ready            (rx_ready[lane]),
      .request             (engine_request[lane]),
      .request_valid       (engine_request_valid[lane]),
      .request_ready       (engine_request_ready[lane]),
      .response            (engine_response),
      .response_valid      (engine_response_valid),
      .egress_want         (egress_want[lane]),
      .egress_grant        (egress_grant[lane]),
      .egress_data         (egress_data[lane]),
      .egress_valid        (egress_valid[lane]),
      .egress_ready        (egress_ready[lane]),
      .egress_queue_number (egress_queue_number[lane]),
      .reg_request         (reg_request),
      .reg_rdata           (lane_rdata[lane])
    );
  end

  // table engine
  logic                 irq_table_full;
  logic                 irq_link_change;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ANALYZERS-1:0] analyzer_live;
  logic                 accept_valid;
  logic [2:0]           accept_lane;
  logic [3:0]           accept_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  // engine to pending queue manager
  logic        pending_next_valid;
  logic [15:0] pending_next_queue;
  logic [1:0]  pending_next_state;
  logic        pending_open_valid;
  logic [17:0] pending_open_bucket;
  logic [5:0]  pending_open_reserved;
  logic        pending_early_timeout_valid;
  logic        pending_bind_valid;
  logic [15:0] pending_bind_queue;
  logic [15:0] pending_bind_session;
  logic        pending_bind_ready;
  logic        pending_report_valid;
  logic        pending_report_drain;
  logic [2:0]  pending_report_lane;
  logic [15:0] pending_report_queue;
  logic [15:0] pending_report_session;
  logic [17:0] pending_report_bucket;
  logic        pending_report_ready;
  logic        pending_drain_answer_valid;
  logic [15:0] pending_drain_answer_queue;
  logic        pending_drain_answer_done;
  logic        pending_session_ask;
  logic        pending_session_valid;
  logic [15:0] pending_session;
  logic        pending_resolve_valid;
  logic [15:0] pending_resolve_session;
  logic        pending_resolve_ready;
  logic        pending_resolve_answer_valid;
  logic        pending_resolve_found;
  logic [2:0]  pending_resolve_analyzer;
  logic        pending_resolve_live;
  logic        pending_fallback_valid;
  logic [2:0]  pending_fallback_analyzer;
  logic        pending_flush;
  logic        pending_all_free;
  logic        pending_walking;
  logic        irq_pending_overflow;

  logic engine_reset, pending_reset, crossbar_reset;

  core_reset_leaf engine_reset_stage (.clk, .reset_in(reset_root), .reset_out(engine_reset));

  table_engine #(
    .TAPS      (TAPS),
    .ANALYZERS (ANALYZERS)
  ) engine (
    .clk                       (clk),
    .reset                     (engine_reset),
    .request                   (engine_request),
    .request_valid             (engine_request_valid),
    .request_ready             (engine_request_ready),
    .response                  (engine_response),
    .response_valid            (engine_response_valid),
    .table_sram_request        (sram_request[SRAM_TABLE]),
    .table_sram_request_valid  (sram_request_valid[SRAM_TABLE]),
    .table_sram_request_ready  (sram_request_ready[SRAM_TABLE]),
    .table_sram_response       (sram_response[SRAM_TABLE]),
    .table_sram_response_valid (sram_response_valid[SRAM_TABLE]),
    .scrub_sram_request        (sram_request[SRAM_SCRUB]),
    .scrub_sram_request_valid  (sram_request_valid[SRAM_SCRUB]),
    .scrub_sram_request_ready  (sram_request_ready[SRAM_SCRUB]),
    .scrub_sram_response       (sram_response[SRAM_SCRUB]),
    .scrub_sram_response_valid (sram_response_valid[SRAM_SCRUB]),
    .sram_restart              (sram_restart),
    .analyzer_link             (analyzer_link),
    .analyzer_live             (analyzer_live),
    .reg_request               (reg_request),
    .reg_rdata                 (engine_rdata),
    .irq_table_full            (irq_table_full),
    .irq_link_change           (irq_link_change),
    .flush_busy                (flush_busy),
    .accept_valid              (accept_valid),
    .accept_lane               (accept_lane),
    .accept_frame              (accept_frame),
    .pending_next_valid,
    .pending_next_queue,
    .pending_next_state,
    .pending_open_valid,
    .pending_open_bucket,
    .pending_open_reserved,
    .pending_early_timeout_valid,
    .pending_bind_valid,
    .pending_bind_queue,
    .pending_bind_session,
    .pending_bind_ready,
    .pending_report_valid,
    .pending_report_drain,
    .pending_report_lane,
    .pending_report_queue,
    .pending_report_session,
    .pending_report_bucket,
    .pending_report_ready,
    .pending_drain_answer_valid,
    .pending_drain_answer_queue,
    .pending_drain_answer_done,
    .pending_session_ask,
    .pending_session_valid,
    .pending_session,
    .pending_resolve_valid,
    .pending_resolve_session,
    .pending_resolve_ready,
    .pending_resolve_answer_valid,
    .pending_resolve_found,
    .pending_resolve_analyzer,
    .pending_resolve_live,
    .pending_fallback_valid,
    .pending_fallback_analyzer,
    .pending_flush,
    .pending_all_free,
    .pending_walking
  );

  // pending queue manager
  stream64_t            release_data;
  logic                 release_valid;
  logic                 release_ready;
  logic [2:0]           release_analyzer;
  stream64_t            pending_data;
  logic                 pending_valid;
  logic                 pending_ready;
  logic [15:0]          pending_queue_number;
  logic [ANALYZERS-1:0] release_space_ok;
  logic [ANALYZERS-1:0] record_drop;

  core_reset_leaf pending_reset_stage (.clk, .reset_in(reset_root), .reset_out(pending_reset));

  pending_manager #(
    .TAPS      (TAPS),
    .ANALYZERS (ANALYZERS)
  ) pending (
    .clk,
    .reset                     (pending_reset),
    .pending_data,
    .pending_valid,
    .pending_ready,
    .pending_queue_number,
    .release_data,
    .release_valid,
    .release_ready,
    .release_analyzer,
    .release_space_ok,
    .record_drop,
    .pending_next_valid,
    .pending_next_queue,
    .pending_next_state,
    .pending_open_valid,
    .pending_open_bucket,
    .pending_open_reserved,
    .pending_early_timeout_valid,
    .pending_bind_valid,
    .pending_bind_queue,
    .pending_bind_session,
    .pending_bind_ready,
    .pending_report_valid,
    .pending_report_drain,
    .pending_report_lane,
    .pending_report_queue,
    .pending_report_session,
    .pending_report_bucket,
    .pending_report_ready,
    .pending_drain_answer_valid,
    .pending_drain_answer_queue,
    .pending_drain_answer_done,
    .pending_session_ask,
    .pending_session_valid,
    .pending_session,
    .pending_resolve_valid,
    .pending_resolve_session,
    .pending_resolve_ready,
    .pending_resolve_answer_valid,
    .pending_resolve_found,
    .pending_resolve_analyzer,
    .pending_resolve_live,
    .pending_fallback_valid,
    .pending_fallback_analyzer,
    .pending_flush,
    .pending_all_free,
    .pending_walking,
    .sram_request         (sram_request[SRAM_PENDING]),
    .sram_request_valid   (sram_request_valid[SRAM_PENDING]),
    .sram_request_ready   (sram_request_ready[SRAM_PENDING]),
    .sram_response        (sram_response[SRAM_PENDING]),
    .sram_response_valid  (sram_response_valid[SRAM_PENDING]),
    .sram_restart,
    .reg_request,
    .reg_rdata            (pending_rdata),
    .irq_pending_overflow
  );

  // crossbar and egress queues
  stream64_t queue_data     [ANALYZERS];
  logic      queue_valid    [ANALYZERS];
  logic      queue_ready    [ANALYZERS];
  logic      queue_space_ok [ANALYZERS];

  core_reset_leaf crossbar_reset_stage (.clk, .reset_in(reset_root), .reset_out(crossbar_reset));

  egress_crossbar #(
    .TAPS      (TAPS),
    .ANALYZERS (ANALYZERS)
  ) crossbar (
    .clk                  (clk),
    .reset                (crossbar_reset),
    .egress_want          (egress_want),
    .egress_grant         (egress_grant),
    .egress_data          (egress_data),
    .egress_valid         (egress_valid),
    .egress_ready         (egress_ready),
    .egress_queue_number  (egress_queue_number),
    .release_data         (release_data),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_analyzer     (release_analyzer),
    .pending_data         (pending_data),
    .pending_valid        (pending_valid),
    .pending_ready        (pending_ready),
    .pending_queue_number (pending_queue_number),
    .queue_data           (queue_data),
    .queue_valid          (queue_valid),
    .queue_ready          (queue_ready),
    .queue_space_ok       (queue_space_ok)
  );

  for (genvar analyzer = 0; analyzer < ANALYZERS; analyzer++) begin : queues
    logic reset;

    core_reset_leaf reset_stage (.clk, .reset_in(reset_root), .reset_out(reset));

    egress_queue #(
      .ANALYZER (analyzer)
    ) queue (
      .clk              (clk),
      .reset            (reset),
      .write_data       (queue_data[analyzer]),
      .write_valid      (queue_valid[analyzer]),
      .write_ready      (queue_ready[analyzer]),
      .release_space_ok (queue_space_ok[analyzer]),
      .record_drop      (record_drop[analyzer]),
      .tx_data          (tx_data[analyzer]),
      .tx_valid         (tx_valid[analyzer]),
      .tx_ready         (tx_ready[analyzer]),
      .reg_request      (reg_request),
      .reg_rdata        (queue_rdata[analyzer])
    );
  end

  always_comb
    for (int analyzer = 0; analyzer < ANALYZERS; analyzer++)
      release_space_ok[analyzer] = queue_space_ok[analyzer];

  // register read data, one register for each region: lanes, table engine,
  // pending queue manager, egress queues
  logic [31:0] lanes_read, queues_read;

  always_comb begin
    lanes_read = '0;
    for (int lane = 0; lane < TAPS; lane++)
      lanes_read |= lane_rdata[lane];
    queues_read = '0;
    for (int analyzer = 0; analyzer < ANALYZERS; analyzer++)
      queues_read |= queue_rdata[analyzer];
  end

  always_ff @(posedge clk) begin
    reg_rdata[0] <= lanes_read;
    reg_rdata[1] <= engine_rdata;
    reg_rdata[2] <= pending_rdata;
    reg_rdata[3] <= queues_read;
  end

  // interrupts
  assign irq_events = {irq_pending_overflow, 1'b0, irq_table_full, irq_link_change};
  assign any_analyzer_live = |analyzer_live;

endmodule
