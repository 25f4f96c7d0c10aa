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
  (* ram_style = "distributed" *)
  sram_req_t  history [HISTORY];
  logic [5:0] history_next;
  logic [6:0] history_count;
  logic [6:0] history_reads;
  logic       history_drop_read;

  logic [5:0] replay_position;
  logic [6:0] replay_left;
  logic [6:0] replay_skip;
  logic       replay_loaded;
  sram_req_t  replay_request;
  /* verilator lint_off UNUSEDSIGNAL */
  sram_req_t  history_oldest;
  /* verilator lint_on UNUSEDSIGNAL */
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
  assign history_oldest    = history[history_next];
  assign history_drop_read = history_count == 7'(HISTORY) && !history_oldest.write;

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
    if (history_write) history[history_slot] <= history_entry;

    reads_outstanding <= reads_outstanding + 6'(issue && !stage.write) - 6'(sram_response_valid);

    // replay every write, and every read still without a response, in order.
    // Each entry is read into replay_request a clock ahead of its use, to keep
    // the history read off the request path, so the replay starts a clock later.
    if (replaying && (!replay_loaded || out_free && replay_left != '0)) begin
      replay_request  <= history[replay_position];
      replay_position <= replay_position + 6'd1;
      replay_loaded   <= 1'b1;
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
