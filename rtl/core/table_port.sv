module table_port
  import npb_pkg::*;
(
  input  logic      clk,
  input  logic      reset,

  input  sram_req_t request,
  input  logic      request_valid,
  output logic      request_ready,

  output sram_req_t sram_request,
  output logic      sram_request_valid,
  input  logic      sram_request_ready,
  input  logic      sram_response_valid,
  input  logic      sram_restart,

  output logic       request_staged,
  output logic       replaying,
  output logic [5:0] reads_outstanding
);

  // the last 64 requests issued, for replay after an SRAM domain reset: every
  // write among the last 32 and every read still without a response, which
  // can be further back when writes follow a burst of lookup reads
  localparam int HISTORY = 64;
  (* ram_style = "block", no_rw_check *)
  sram_req_t  history [HISTORY];
  (* ram_style = "distributed" *)
  logic       history_writes [HISTORY];
  logic [5:0] history_next;
  logic [6:0] history_count;
  logic [6:0] history_reads;
  logic       history_drop_read;

  logic [5:0] replay_position;
  logic [6:0] replay_left;
  logic [6:0] replay_skip;
  logic       replay_loaded;
  logic       replay_fetched;
  logic       replay_advance;
  sram_req_t  replay_request;
  sram_req_t  history_read;
  logic       history_oldest_write;
  logic       out_free;
  logic       issue;

  // every request waits a clock in a stage register, which keeps the engine's
  // arbitration off the output and history registers. It adds a clock to
  // each request but keeps their order. A spare register takes the request
  // of a clock in which the stage cannot issue, so request_ready is the
  // registered emptiness of the spare and the SRAM client's ready, which
  // comes from across the die, stops at this port.
  sram_req_t  stage;
  logic       stage_valid;
  sram_req_t  spare;
  logic       spare_valid;

  // the history is written a clock after the issue, to keep the write enables
  // of its many RAM cells off the request path. A restart cannot read the
  // newest entry before that clock.
  logic       history_write;
  logic [5:0] history_slot;
  sram_req_t  history_entry;

  assign out_free      = !sram_request_valid || sram_request_ready;
  assign issue          = stage_valid && out_free && !replaying && !sram_restart;
  assign request_ready  = !spare_valid;
  assign request_staged = stage_valid;
  assign replay_advance = replaying && (!replay_loaded || out_free && replay_left != '0);

  // the write flag of the oldest entry is needed in the clock of the issue,
  // at an address that the issue moves, so it keeps its own copy in
  // distributed RAM beside the block RAM
  assign history_oldest_write = history_writes[history_next];
  assign history_drop_read    = history_count == 7'(HISTORY) && !history_oldest_write;

  // block RAM read, registered again in replay_request
  always_ff @(posedge clk)
    if (replay_advance) history_read <= history[replay_position];

`ifndef SYNTHESIS
  // the history has no pass-through, so a replay read must not meet a write
  // of its address. Writes follow issues, and nothing is issued while
  // replaying or in the clock of a restart.
  always_ff @(posedge clk)
    if (!reset && replay_advance && history_write && history_slot == replay_position)
      $error("table_port: replay read met a history write");
`endif

  always_ff @(posedge clk) begin
    // stage and spare
    if (request_valid && request_ready) begin
      if (!stage_valid || issue) begin
        stage       <= request;
        stage_valid <= 1'b1;
      end else begin
        spare       <= request;
        spare_valid <= 1'b1;
      end
    end else if (issue) begin
      stage       <= spare;
      stage_valid <= spare_valid;
      spare_valid <= 1'b0;
    end

    if (sram_request_valid && sram_request_ready) sram_request_valid <= 1'b0;

    if (issue) begin
      sram_request       <= stage;
      sram_request_valid <= 1'b1;
      history_next  <= history_next + 6'd1;
      if (history_count != 7'(HISTORY)) history_count <= history_count + 7'd1;
      history_reads <= history_reads + 7'(!stage.write) - 7'(history_drop_read);
    end

    history_write <= issue;
    history_slot  <= history_next;
    history_entry <= stage;
    if (history_write) begin
      history[history_slot]        <= history_entry;
      history_writes[history_slot] <= history_entry.write;
    end

    reads_outstanding <= reads_outstanding + 6'(issue && !stage.write) - 6'(sram_response_valid);

    // replay every write, and every read still without a response, in order.
    // An entry passes the block RAM output and then replay_request, and both
    // hold while the SRAM request is not taken, so the first entry is issued
    // in the third clock after the restart, a clock later than from a
    // distributed RAM.
    if (replay_advance) begin
      replay_request  <= history_read;
      replay_position <= replay_position + 6'd1;
      replay_fetched  <= 1'b1;
      replay_loaded   <= replay_fetched;
    end

    if (replaying && replay_loaded && out_free) begin
      if (replay_left == '0) begin
        replaying <= 1'b0;
      end else begin
        replay_left     <= replay_left - 7'd1;
        if (!replay_request.write && replay_skip != '0) begin
          replay_skip <= replay_skip - 7'd1;
        end else begin
          sram_request       <= replay_request;
          sram_request_valid <= 1'b1;
        end
      end
    end

    if (sram_restart) begin
      sram_request_valid <= 1'b0;
      replaying       <= 1'b1;
      replay_position <= history_next - 6'(history_count);
      replay_fetched  <= 1'b0;
      replay_loaded   <= 1'b0;
      replay_left     <= history_count;
      replay_skip     <= (history_reads > 7'(reads_outstanding)) ? history_reads - 7'(reads_outstanding) : '0;
    end

    if (reset) begin
      stage_valid        <= 1'b0;
      spare_valid        <= 1'b0;
      sram_request_valid <= 1'b0;
      history_next       <= '0;
      history_write      <= 1'b0;
      history_count      <= '0;
      history_reads      <= '0;
      reads_outstanding  <= '0;
      replaying          <= 1'b0;
    end
  end

endmodule
