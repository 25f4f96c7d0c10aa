module sram_controller #(
  parameter int CLIENTS = 3
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic sram_clk,
  input  logic sram_forward_clk,
  input  logic sram_reset,

  input  npb_pkg::sram_req_t [CLIENTS-1:0] request,
  input  logic [CLIENTS-1:0]               request_valid,
  output logic [CLIENTS-1:0]               request_ready,
  output npb_pkg::sram_rsp_t [CLIENTS-1:0] response,
  output logic [CLIENTS-1:0]               response_valid,
  output logic                             restart,

  // PARITY_ERRORS is read-only, so the write data are never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  npb_pkg::reg_request_t reg_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           reg_rdata,
  output logic                  parity_event,

  output logic        pad_clk,
  output logic [20:0] pad_address,
  inout  wire  [35:0] pad_dq,
  output logic        pad_ce_n,
  output logic        pad_we_n,
  output logic        pad_adv_ld,
  output logic        pad_oe_n,
  output logic        pad_cen_n,
  output logic        pad_zz,
  output logic [3:0]  pad_bw_n
);

  import npb_pkg::*;

  localparam int CLIENT_BITS = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;
  localparam int QUEUE_BITS = 4;
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;

  // Read data of a command registered at edge n is captured at edge
  // n + CAPTURE_CYCLE, and a write may follow a read only after TURNAROUND
  // idle cycles. Both figures come from the SRAM timing budget.
  localparam int CAPTURE_CYCLE = 4;
  localparam int TURNAROUND = 2;

  // Writes wait in WRITE_SLOTS while later reads go ahead, and are sent in
  // one run once READ_RUN reads have passed the oldest of them. Behind a held
  // write there are then at most READ_RUN reads that passed it, the other
  // held writes, the command and next registers, the queue's output register,
  // QUEUE_LIMIT queued commands, two landing registers and the two output
  // registers of the client, 31 in all, so the write is inside the 32
  // requests that a client replays after an SRAM reset even if the SRAM
  // clock stops before the held writes are sent.
  localparam int WRITE_SLOTS = 4;
  localparam int SLOT_BITS = $clog2(WRITE_SLOTS);
  localparam int READ_RUN = 8;
  localparam int RUN_BITS = $clog2(READ_RUN + 1);
  localparam int QUEUE_LIMIT = 13;

  localparam logic [15:0] PARITY_ERRORS_ADDRESS = 16'h000B;

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    sram_req_t              request;
  } command_t;

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    sram_rsp_t              response;
  } reply_t;

  typedef struct packed {
    logic                   valid;
    logic                   odd;
    logic [CLIENT_BITS-1:0] client;
    logic [5:0]             tag;
  } read_track_t;

  // The core reset is taken through a local register, set at once with it
  // and cleared a clock after it, because the reset register drives the
  // whole core and is placed far from this region. The hold that follows a
  // core reset lasts several clocks, so the extra clock is never seen.
  logic core_reset_local;

  // the core reset is synchronous elsewhere, and here only sets this register
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) core_reset_local <= 1'b1;
    else            core_reset_local <= 1'b0;
  end
  /* verilator lint_on SYNCASYNCNET */

  // reset handshake
  logic core_held, core_held_earlier, core_clear, sram_reset_seen;
  /* verilator lint_off PROCASSINIT */
  logic core_held_last = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic sram_held, sram_clear;

  sram_reset_bridge bridge (
    .a_clk          (core_clk),
    .a_reset        (core_reset_local),
    .a_held         (core_held),
    .a_clear        (core_clear),
    .a_partner_reset(sram_reset_seen),
    .b_clk          (sram_clk),
    .b_reset        (sram_reset),
    .b_held         (sram_held),
    .b_clear        (sram_clear)
  );

  // client landing
  // Each client's request lands in two registers of its own, and
  // request_ready is the registered room flag of the pair. Ready is low from
  // the clock after the hold begins until the second clock after the
  // restart, so a client with registered outputs has dropped what it
  // offered before the restart. A request taken in the first clock of the
  // hold is dropped with the landing registers, and the client replays it.
  sram_req_t [CLIENTS-1:0] landed_head;
  sram_req_t [CLIENTS-1:0] landed_spare;
  logic [1:0]             landed_count [CLIENTS];
  logic [CLIENTS-1:0]     accept, pop;
  logic                   command_full;
  logic [QUEUE_BITS:0]    reads_outstanding;
  logic                   read_credit;
  logic [CLIENTS-1:0]     eligible;
  logic                   command_push, read_push;
  command_t               command_in;
  logic                   deliver;

  assign accept = request_valid & request_ready;

  // The lowest eligible client is served, so a table engine read waiting
  // for a credit does not block a write of another client.
  //
  // Pops are blocked by the local core reset and by the hold a clock late,
  // to keep the handshake off the arbiter. The landing registers are empty
  // from the second clock of a hold, so only its first clock can pop. A hold
  // that does not start with a core reset starts with the acknowledge of an
  // SRAM domain reset, and the write side clear of that clock drops the push.
  always_comb begin
    logic blocked;
    blocked = core_reset_local || core_held_last || command_full;
    command_push = 1'b0;
    read_push = 1'b0;
    command_in = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      eligible[c] = landed_count[c] != 2'd0 && (landed_head[c].write || read_credit);
      pop[c] = !blocked && eligible[c];
      blocked = blocked || eligible[c];
      read_push = read_push || (pop[c] && !landed_head[c].write);
      if (pop[c]) begin
        command_push = 1'b1;
        command_in.client = CLIENT_BITS'(c);
        command_in.request = landed_head[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [1:0] count_next;
      count_next = landed_count[c] + 2'(accept[c]) - 2'(pop[c]);

      if (pop[c])
        landed_head[c] <= landed_spare[c];
      if (accept[c]) begin
        if (landed_count[c] == 2'd0 || (landed_count[c] == 2'd1 && pop[c]))
          landed_head[c] <= request[c];
        else
          landed_spare[c] <= request[c];
      end

      landed_count[c]  <= core_held ? 2'd0 : count_next;
      request_ready[c] <= !(core_held || core_held_last || core_held_earlier) && count_next < 2'd2;
    end
  end

  // crossing fifos
  command_t queue_output;
  logic     queue_output_valid;
  /* verilator lint_off PROCASSINIT */
  logic     next_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */
  reply_t   reply_in, reply;
  logic     reply_push, reply_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic     reply_full;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_async_fifo #(
    .WIDTH($bits(command_t)), .DEPTH_BITS(QUEUE_BITS), .LIMIT(QUEUE_LIMIT), .READY_REGISTERED(1'b1)
  ) command_queue (
    .write_clk   (core_clk),
    .write_clear (core_clear),
    .write_enable(command_push),
    .write_data  (command_in),
    .write_full  (command_full),
    .read_clk    (sram_clk),
    .read_clear  (sram_clear),
    .read_enable (!next_valid),
    .read_valid  (queue_output_valid),
    .read_data   (queue_output)
  );

  // Reply space is reserved by the read credit in the core domain, so the
  // write side never sees a full queue and its full flag is not used.
  sram_async_fifo #(.WIDTH($bits(reply_t)), .DEPTH_BITS(QUEUE_BITS)) reply_queue (
    .write_clk   (sram_clk),
    .write_clear (sram_clear),
    .write_enable(reply_push),
    .write_data  (reply_in),
    .write_full  (reply_full),
    .read_clk    (core_clk),
    .read_clear  (core_clear),
    .read_enable (reply_valid && !core_held),
    .read_valid  (reply_valid),
    .read_data   (reply)
  );

  // responses and read credits
  // The count's neighbours and its compares are formed from the register,
  // so a read push only selects among them.
  logic [QUEUE_BITS:0] reads_more, reads_fewer;
  logic                reads_low, reads_one_short, reads_at_depth;

  assign deliver         = reply_valid && !core_held;
  assign reads_more      = reads_outstanding + 1'b1;
  assign reads_fewer     = reads_outstanding - 1'b1;
  assign reads_low       = reads_outstanding < (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1);
  assign reads_one_short = reads_outstanding == (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1);
  assign reads_at_depth  = reads_outstanding == (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      reads_outstanding <= '0;
      read_credit       <= 1'b1;
    end else begin
      if (read_push && !deliver)
        reads_outstanding <= reads_more;
      else if (deliver && !read_push)
        reads_outstanding <= reads_fewer;
      read_credit <= reads_low
                     || (reads_one_short && !(read_push && !deliver))
                     || (reads_at_depth && deliver && !read_push);
    end
  end

  sram_rsp_t response_q;

  always_ff @(posedge core_clk) begin
    response_valid <= '0;
    if (deliver)
      response_valid[reply.client] <= 1'b1;
    response_q <= reply.response;
  end

  always_comb
    for (int c = 0; c < CLIENTS; c++)
      response[c] = response_q;

  // parity errors
  logic [31:0] parity_errors;

  always_ff @(posedge core_clk) begin
    if (core_reset_local) begin
      parity_errors <= '0;
      parity_event  <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      parity_event <= deliver && (reply.response.parity_error != 2'b00);
      if (deliver)
        parity_errors <= parity_errors + 32'(reply.response.parity_error[1])
                                       + 32'(reply.response.parity_error[0]);
      if (reg_request.valid)
        reg_rdata <= (!reg_request.write && reg_request.address == PARITY_ERRORS_ADDRESS)
                     ? parity_errors : 32'd0;
    end
  end

  // restart after an sram domain reset
  logic sram_was_reset;

  logic restart_now;

  assign restart_now = core_held_last && !core_held && sram_was_reset;

  // the restart goes to every client across the die, so it leaves a register
  always_ff @(posedge core_clk) begin
    core_held_last    <= core_held;
    core_held_earlier <= core_held_last;
    restart           <= restart_now && !core_reset_local;
    if (core_reset_local)
      sram_was_reset <= 1'b0;
    else if (sram_reset_seen)
      sram_was_reset <= 1'b1;
    else if (restart_now)
      sram_was_reset <= 1'b0;
  end

  // command sequencer, even word then odd word
  command_t     current;
  logic         start, issue, issue_write;
  logic [20:0]  issue_address;
  logic [34:0]  issue_data;

  // The command and next registers are emptied one clock after the hold, to
  // keep the reset handshake off the command path. The crossing is cleared
  // only after the core side has answered, several clocks later. The
  // sequencer's own state has no reset. It starts from configuration, and
  // held writes are still sent during a hold (see the CEN# register below).
  /* verilator lint_off PROCASSINIT */
  logic                   sram_run = 1'b0;
  logic                   second_word = 1'b0;
  logic [1:0]             read_gap = 2'(TURNAROUND);
  logic [WRITE_SLOTS-1:0] held_valid = '0;
  logic [SLOT_BITS-1:0]   held_head = '0;
  logic [SLOT_BITS-1:0]   held_tail = '0;
  logic [SLOT_BITS:0]     held_count = '0;
  logic                   held_full = 1'b0;
  logic                   draining = 1'b0;
  logic [RUN_BITS-1:0]    reads_passed = '0;
  logic                   run_spent = 1'b0;
  logic                   command_valid = 1'b0;
  logic                   read_ready = 1'b0;
  logic                   command_open = 1'b1;
  logic [WRITE_SLOTS-1:0] command_hits = '0;
  logic [WRITE_SLOTS-1:0] held_sent = '0;
  logic [WRITE_SLOTS-1:0] held_filled = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sram_clk)
    sram_run <= !sram_held;

  // next, command and held write registers
  command_t               next_command;
  command_t               queued;
  command_t               command;
  logic [19:0]            held_pair [WRITE_SLOTS];
  logic [69:0]            held_data [WRITE_SLOTS];
  logic                   queue_take, command_free;
  logic [RUN_BITS-1:0]    reads_passed_next;
  logic                   run_one_short;
  logic [SLOT_BITS:0]     held_count_next;
  logic                   draining_next, run_spent_next, valid_next, write_next;
  logic [1:0]             read_gap_next;

  // A read waits for every held write when one of them is to its pair, so
  // it sees the new data. Only a read may pass a write, and reads and
  // writes each keep their own order.
  logic head_read, head_write, hazard;
  logic start_read, start_write, hold_write, drain_now;

  // The start of a read decides whether the command register loads, and its
  // enable reaches over 30 bits. Its terms are therefore registers formed a
  // clock ahead. read_ready is a read in the command register with no odd
  // word, run of writes or spent run limit in the way, command_open an
  // empty command register or a write that can be held, and command_hits
  // the held writes to the command's pair.
  assign head_read  = command_valid && !command.request.write;
  assign head_write = command_valid && command.request.write;
  assign hazard     = head_read && command_hits != '0;

  assign start_read   = read_ready && command_hits == '0;
  assign start_write  = !second_word && draining && read_gap == 2'd0;
  assign hold_write   = head_write && !held_full;
  assign start        = start_read || start_write;
  assign command_free = command_open || start_read;

  // The queue's output register is emptied whenever the next register is
  // empty, into the command register if that is free and else into the next
  // register, so the queue's read enable is a register and no command start
  // reaches it.
  assign queued     = next_valid ? next_command : queue_output;
  assign queue_take = command_free && (next_valid || queue_output_valid);

  // the run of writes starts when a read cannot go, or when nothing waits
  assign drain_now = held_count != '0
                     && (hazard || run_spent || !command_valid || (head_write && held_full));

  // The pair of a command is compared with the held writes before it can
  // start, because the comparison does not fit in the clock of its start. A
  // command waiting in the next register keeps its own comparison, and a
  // slot is filled only from the command register, so a write held while it
  // waits is compared with it in that clock. A command loaded from the
  // queue's output register is compared as it is loaded. A slot's hit is
  // cleared as its write starts.
  logic [WRITE_SLOTS-1:0] next_match, output_match, waiting_match, output_hits_held;
  logic                   output_hits_command, next_hits_command;

  // Each comparison is built from kept two-bit groups and kept partial
  // products, which makes it a balanced tree of three LUTs deep. Left to
  // itself, synthesis chains the groups and folds the selects into them.
  // The slot's valid bit is taken into the last LUT of its comparison.
  (* keep *) logic [9:0] output_command_groups, next_command_groups;
  (* keep *) logic [9:0] output_held_groups [WRITE_SLOTS];
  (* keep *) logic [2:0] output_command_parts, next_command_parts;
  (* keep *) logic [2:0] output_held_parts [WRITE_SLOTS];
  (* keep *) logic       output_hits_command_kept, next_hits_command_kept;
  (* keep *) logic [WRITE_SLOTS-1:0] output_hits_held_kept;

  for (genvar g = 0; g < 10; g++) begin : pair_groups
    assign output_command_groups[g] = queue_output.request.pair[2*g +: 2] == command.request.pair[2*g +: 2];
    assign next_command_groups[g]   = next_command.request.pair[2*g +: 2] == command.request.pair[2*g +: 2];
    for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : slots
      assign output_held_groups[slot][g] = queue_output.request.pair[2*g +: 2] == held_pair[slot][2*g +: 2];
    end
  end

  function automatic logic [2:0] parts_of(input logic [9:0] groups);
    return {&groups[9:8], &groups[7:4], &groups[3:0]};
  endfunction

  assign output_command_parts     = parts_of(output_command_groups);
  assign next_command_parts       = parts_of(next_command_groups);
  assign output_hits_command_kept = &output_command_parts;
  assign next_hits_command_kept   = &next_command_parts;
  assign output_hits_command      = output_hits_command_kept;
  assign next_hits_command        = next_hits_command_kept;

  for (genvar slot = 0; slot < WRITE_SLOTS; slot++) begin : held_parts
    assign output_held_parts[slot]     = parts_of(output_held_groups[slot]);
    assign output_hits_held_kept[slot] = held_valid[slot] && &output_held_parts[slot];
  end

  assign output_hits_held = output_hits_held_kept;

  always_comb
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      output_match[slot]  = held_filled[slot] ? output_hits_command : output_hits_held[slot];
      waiting_match[slot] = held_filled[slot] ? next_hits_command : next_match[slot];
    end

  // state of the next clock
  assign held_count_next = held_count + (SLOT_BITS + 1)'(hold_write) - (SLOT_BITS + 1)'(start_write);
  assign draining_next   = draining ? !(start_write && held_count == (SLOT_BITS + 1)'(1) && !hold_write)
                                    : drain_now;

  // The count of reads that passed the oldest held write is compared a
  // clock ahead, so the run limit is a register on the start path. No read
  // starts once the limit is reached, so the count never passes it.
  assign reads_passed_next = draining ? '0
                           : reads_passed + RUN_BITS'(start_read && held_count != '0);
  assign run_one_short     = reads_passed == RUN_BITS'(READ_RUN - 1);
  assign run_spent_next    = !draining && (run_spent || (run_one_short && start_read && held_count != '0));

  assign valid_next = sram_run && (queue_take || !command_free);
  assign write_next = queue_take ? queued.request.write : command.request.write;

  // The slot that a write starts from and the slot that is filled are
  // registers formed a clock ahead, because each selects a slot's hit.
  always_ff @(posedge sram_clk)
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      held_sent[slot]   <= !start && draining_next && read_gap_next == 2'd0
                           && held_head + SLOT_BITS'(start_write) == SLOT_BITS'(slot);
      held_filled[slot] <= valid_next && write_next && held_count_next != (SLOT_BITS + 1)'(WRITE_SLOTS)
                           && held_tail + SLOT_BITS'(hold_write) == SLOT_BITS'(slot);
    end

  always_ff @(posedge sram_clk) begin
    if (!sram_run) begin
      command_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      command_valid <= !command_free || next_valid || queue_output_valid;
      next_valid    <= (next_valid || queue_output_valid) && !command_free;
    end

    read_ready   <= valid_next && !write_next && !start && !draining_next && !run_spent_next;
    command_open <= !valid_next || (write_next && held_count_next != (SLOT_BITS + 1)'(WRITE_SLOTS));

    if (!next_valid)
      next_command <= queue_output;

    if (queue_take) begin
      command.client        <= queued.client;
      command.request.write <= queued.request.write;
      command.request.pair  <= queued.request.pair;
      command.request.tag   <= queued.request.tag;
    end

    // Write data matter only once the write is held, so they are loaded
    // whenever no write waits in the command register. This keeps the
    // start of a read off the enables of the 70 data bits.
    if (!(head_write && held_full))
      command.request.wdata <= queued.request.wdata;
  end

  // a hit is cleared ahead of a load, so that a write that starts in the
  // clock of the load is not waited for
  always_ff @(posedge sram_clk)
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      if (held_sent[slot])
        next_match[slot] <= 1'b0;
      else if (!next_valid)
        next_match[slot] <= output_match[slot];
      else if (held_filled[slot])
        next_match[slot] <= next_hits_command;

      if (held_sent[slot])
        command_hits[slot] <= 1'b0;
      else if (queue_take)
        command_hits[slot] <= next_valid ? waiting_match[slot] : output_match[slot];
    end

  always_ff @(posedge sram_clk) begin
    if (hold_write) begin
      held_valid[held_tail] <= 1'b1;
      held_tail <= held_tail + 1'b1;
    end
    if (start_write) begin
      held_valid[held_head] <= 1'b0;
      held_head <= held_head + 1'b1;
    end
    held_count <= held_count_next;
    held_full  <= held_count_next == (SLOT_BITS + 1)'(WRITE_SLOTS);
    draining   <= draining_next;

    reads_passed <= reads_passed_next;
    run_spent    <= run_spent_next;
  end

  always_ff @(posedge sram_clk)
    if (hold_write) begin
      held_pair[held_tail] <= command.request.pair;
      held_data[held_tail] <= command.request.wdata;
    end

  command_t held_command;

  always_comb begin
    held_command = '0;
    held_command.request.write = 1'b1;
    held_command.request.pair  = held_pair[held_head];
    held_command.request.wdata = held_data[held_head];
  end

  // A pair starts from the held writes exactly while draining, so the
  // registered mode picks the source and the hazard check stays off the
  // address and data paths. Address, data, client and tag are not used in
  // idle clocks, and client and tag not for writes.
  assign issue = start || second_word;
  assign issue_write = start_write || (second_word && current.request.write);
  assign issue_address = second_word ? {current.request.pair, 1'b1}
                       : draining    ? {held_command.request.pair, 1'b0}
                       :               {command.request.pair, 1'b0};
  assign issue_data = second_word ? current.request.wdata[34:0] : held_command.request.wdata[69:35];

  assign read_gap_next = (issue && !issue_write) ? 2'(TURNAROUND)
                       : (read_gap != 2'd0)         ? read_gap - 2'd1
                       :                              2'd0;

  always_ff @(posedge sram_clk) begin
    second_word <= start;
    read_gap    <= read_gap_next;
  end

  // The pair being issued is needed only in the clock after its start, so
  // it is loaded on every clock, which keeps the start off its enables.
  always_ff @(posedge sram_clk)
    current <= draining ? held_command : command;

  // One register stage in the fabric, so that only routing lies between it
  // and the i/o cells along the top edge. Client and tag are used only with
  // the odd word, so they are taken from the current pair and the command
  // register does not reach this stage.
  typedef struct packed {
    logic                   issue;
    logic                   write;
    logic                   read;
    logic [20:0]            address;
    logic [34:0]            data;
    logic                   odd;
    logic [CLIENT_BITS-1:0] client;
    logic [5:0]             tag;
  } stage_t;

  stage_t stage;

  always_ff @(posedge sram_clk) begin
    stage.issue   <= issue;
    stage.write   <= start_write || (second_word && current.request.write);
    stage.read    <= start_read || (second_word && !current.request.write);
    stage.address <= issue_address;
    stage.data    <= issue_data;
    stage.odd     <= second_word;
    stage.client  <= current.client;
    stage.tag     <= current.request.tag;
  end

  // write data two cycles behind the command
  logic [34:0] write_word_1;
  logic [35:0] write_word_2;
  logic        drive_1, drive_2;

  always_ff @(posedge sram_clk) begin
    write_word_1 <= stage.data;
    write_word_2 <= {^write_word_1, write_word_1};
    drive_1      <= stage.write;
    drive_2      <= drive_1;
  end

  // CEN# and OE# rise five clocks after the domain reset, once the held
  // writes have been sent, so that the last write still gets its data edge.
  // CEN# high would otherwise stall that write in the SRAM and complete it
  // from a floating bus when the reset ends. A held write may already have
  // been passed by reads that were answered, and its client need not replay
  // it, so it must not be lost to the reset.
  logic sram_quiet;

  assign sram_quiet = sram_reset && held_count == '0 && !second_word;

  /* verilator lint_off PROCASSINIT */
  logic [4:0] reset_late = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sram_clk)
    reset_late <= {reset_late[3:0], sram_quiet};

  // i/o cell registers
  // Every register below must be packed into the I/O cell. The keep on each
  // block stops synthesis from merging registers with equal inputs, which
  // would leave one register driving several pads.
  (* syn_useioff *) logic [20:0] address_q;
  (* syn_useioff *) logic        ce_n_q;
  (* syn_useioff *) logic        we_n_q;
  (* syn_useioff *) logic        oe_n_q;
  (* syn_useioff *) logic        cen_n_q;
  (* syn_useioff *) logic [35:0] dq_out_q;
  (* syn_useioff *) logic [35:0] dq_hiz_q;
  (* syn_useioff *) logic [35:0] dq_in_q;

  (* keep *) always_ff @(posedge sram_clk) address_q <= stage.address;
  (* keep *) always_ff @(posedge sram_clk) ce_n_q <= !stage.issue;
  (* keep *) always_ff @(posedge sram_clk) we_n_q <= !stage.write;
  (* keep *) always_ff @(posedge sram_clk) oe_n_q <= reset_late[4];
  (* keep *) always_ff @(posedge sram_clk) cen_n_q <= reset_late[4];
  (* keep *) always_ff @(posedge sram_clk) dq_in_q <= pad_dq;

  for (genvar i = 0; i < 36; i++) begin : data_pad
    (* keep *) always_ff @(posedge sram_clk) dq_out_q[i] <= write_word_2[i];
    (* keep *) always_ff @(posedge sram_clk) dq_hiz_q[i] <= !drive_2;
    assign pad_dq[i] = dq_hiz_q[i] ? 1'bz : dq_out_q[i];
  end

  assign pad_address = address_q;
  assign pad_ce_n    = ce_n_q;
  assign pad_we_n    = we_n_q;
  assign pad_oe_n    = oe_n_q;
  assign pad_cen_n   = cen_n_q;

  // static pins
  assign pad_adv_ld = 1'b0;
  assign pad_bw_n   = 4'b0000;
  assign pad_zz     = 1'b0;

  // forwarded clock
`ifdef SYNTHESIS
  ODDRX1F clock_out (
    .SCLK(sram_forward_clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (pad_clk)
  );
`else
  assign pad_clk = sram_forward_clk;
`endif

  // read capture
  read_track_t [CAPTURE_CYCLE:0] track;
  logic [35:0] even_word;

  always_ff @(posedge sram_clk) begin
    if (!sram_run) begin
      track <= '0;
    end else begin
      track[0].valid  <= stage.read;
      track[0].odd    <= stage.odd;
      track[0].client <= stage.client;
      track[0].tag    <= stage.tag;
      for (int s = 1; s <= CAPTURE_CYCLE; s++)
        track[s] <= track[s-1];
    end
  end

  // The input registers sit along the whole top edge, so their words are
  // taken into the fabric as they are and the parity is formed a clock later.
  logic [35:0] read_word;
  read_track_t read_slot;

  always_ff @(posedge sram_clk) begin
    read_word <= dq_in_q;
    read_slot <= track[CAPTURE_CYCLE];
    if (read_slot.valid && !read_slot.odd)
      even_word <= read_word;
    reply_in.client                <= read_slot.client;
    reply_in.response.rdata        <= {even_word[34:0], read_word[34:0]};
    reply_in.response.parity_error <= {^even_word, ^read_word};
    reply_in.response.tag          <= read_slot.tag;
    reply_push <= sram_run && read_slot.valid && read_slot.odd;
  end

endmodule
