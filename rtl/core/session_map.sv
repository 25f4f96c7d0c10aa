module session_map
  import table_pkg::*;
#(
  parameter int ANALYZERS = 4
) (
  input  logic clk,
  input  logic reset,

  // 0 table engine, 1 rebind pass
  input  logic [1:0]         op_valid,
  input  session_op_t [1:0]  op,
  output logic [1:0]         op_ready,
  output logic               result_valid,   // for the table engine's operations
  output session_result_t    result,

  // scan reads, two entries a word, data three clocks later
  input  logic               scan_valid,
  input  logic [14:0]        scan_word,
  output logic               scan_ready,
  output logic               scan_data_valid,
  output session_t [1:0]     scan_data,

  input  logic               flush_start,
  output logic               flush_busy,
  input  logic               age_start,
  output logic               age_busy,

  input  logic [ANALYZERS-1:0][2:0] epoch,
  input  logic [ANALYZERS-1:0]      usable,
  input  logic [ANALYZERS-1:0][3:0] cost,
  input  logic [3:0]                age_limit,

  output logic [ANALYZERS-1:0][16:0] sessions,
  output logic [ANALYZERS-1:0][19:0] load,
  output logic [16:0]                total,
  output logic event_allocated,
  output logic event_freed,
  output logic [1:0] event_aged,
  output logic event_moved
);

  localparam logic [14:0] FIRST_AGED_WORD = 15'(npb_pkg::RESERVED_SESSIONS / 2);

  // storage, 32K words of two entries
  logic        write_enable;
  logic [14:0] write_word;
  logic [35:0] write_data;
  logic [14:0] read_word;
  logic [35:0] read_data;

  session_store store (
    .clk, .write_enable, .write_word, .write_data, .read_word, .read_data);

  // pipeline: read, two waits, two compute stages, write
  typedef struct packed {
    logic        valid;
    logic        sweep;     // age sweep of a whole word
    logic        owner;
    session_op_t op;
  } item_t;

  item_t read_item, wait1_item, wait2_item, compute_item, update_item;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [14:0] word_of(input item_t item);
    return item.op.handle[15:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // flush and age sweep
  logic        flush_request;
  logic        flushing;
  logic [15:0] flush_word;
  logic        age_request;
  logic [14:0] age_word;
  logic        pipe_empty;

  assign pipe_empty = !read_item.valid && !wait1_item.valid && !wait2_item.valid && !compute_item.valid
                   && !update_item.valid;
  assign flush_busy = flushing || flush_request;
  assign age_busy   = age_request;

  // issue: an operation waits for the read and first wait stage to clear, so
  // the analyzer choice it computes with includes the previous operation
  logic       op_pick;
  logic       op_owner;
  logic [14:0] op_word;
  logic       op_conflict;
  logic       sweep_pick;
  logic       sweep_conflict;

  function automatic logic same_word(input item_t item, input logic [14:0] word);
    return item.valid && word_of(item) == word;
  endfunction

  always_comb begin
    op_owner = !op_valid[0];
    op_word  = op[op_owner].handle[15:1];
    op_conflict = same_word(wait2_item, op_word) || same_word(compute_item, op_word)
               || same_word(update_item, op_word);
    sweep_conflict = same_word(wait1_item, age_word) || same_word(wait2_item, age_word)
                  || same_word(compute_item, age_word) || same_word(update_item, age_word);
    op_pick = |op_valid && !read_item.valid && !wait1_item.valid && !op_conflict
           && !flushing && !flush_request;
    sweep_pick = age_request && !(|op_valid) && !read_item.valid && !sweep_conflict && !flushing && !flush_request;
    op_ready = '0;
    if (op_pick) op_ready[op_owner] = 1'b1;
  end

  assign scan_ready = !read_item.valid && !flushing;
  assign read_word  = read_item.valid ? word_of(read_item) : scan_word;

  logic [1:0] scan_pending;
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pending    <= '0;
      scan_data_valid <= 1'b0;
    end else begin
      scan_pending    <= {scan_pending[0], scan_valid && scan_ready};
      scan_data_valid <= scan_pending[1];
    end
  end
  assign scan_data = read_data;

  always_ff @(posedge clk) begin
    read_item <= '0;
    if (op_pick) begin
      read_item.valid <= 1'b1;
      read_item.owner <= op_owner;
      read_item.op    <= op[op_owner];
    end else if (sweep_pick) begin
      read_item.valid     <= 1'b1;
      read_item.sweep     <= 1'b1;
      read_item.op.kind   <= SOP_AGE;
      read_item.op.handle <= {age_word, 1'b0};
    end
    wait1_item   <= read_item;
    wait2_item   <= wait1_item;
    compute_item <= wait2_item;
    update_item  <= compute_item;
    if (reset) begin
      read_item    <= '0;
      wait1_item   <= '0;
      wait2_item   <= '0;
      compute_item <= '0;
      update_item  <= '0;
    end
  end

  // analyzer choice from the registered loads
  logic [2:0] best;
  logic [ANALYZERS-1:0] best_onehot, entry_onehot;
  logic       best_valid;
  logic [2:0] next_best;
  logic       next_best_valid;

  // pairwise, so the choice is one compare deep: a wins when no usable analyzer
  // has a smaller load, nor an equal one with a lower number
  always_comb begin
    next_best = '0;
    next_best_valid = 1'b0;
    for (int a = ANALYZERS - 1; a >= 0; a--) begin
      logic wins;
      wins = usable[a];
      for (int b = 0; b < ANALYZERS; b++) begin
        if (b < a && usable[b] && load[b] <= load[a]) wins = 1'b0;
        if (b > a && usable[b] && load[b] < load[a]) wins = 1'b0;
      end
      if (wins) begin
        next_best = 3'(a);
        next_best_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANALYZERS; a++) load[a] <= weighted_load(sessions[a], cost[a]);
    best       <= next_best;
    best_valid <= next_best_valid;
    for (int a = 0; a < ANALYZERS; a++) best_onehot[a] <= next_best_valid && next_best == 3'(a);
  end

  // entry update
  logic [5:0] usable_mask;
  always_comb begin
    usable_mask = '0;
    usable_mask[ANALYZERS-1:0] = usable;
  end

  function automatic logic is_stale(input logic [2:0] analyzer, input logic [2:0] stamp,
                                    input logic [ANALYZERS-1:0][2:0] epochs);
    if (32'(analyzer) >= ANALYZERS) return 1'b1;
    return stamp != epochs[analyzer];
  endfunction

  function automatic logic [3:0] saturated_increment(input logic [3:0] value);
    return (value == 4'hF) ? 4'hF : value + 4'd1;
  endfunction

  session_op_kind_t current_kind;
  logic [15:0]      current_handle;
  session_t    entry;
  session_t    updated;
  logic        reserved;
  logic        free_entry;
  logic        move_entry;
  logic        place_reserved;
  logic        refused;
  logic        allocate_entry;
  logic [3:0]  hashed;

  // the first compute stage registers the word, the entry and every decision
  // that does not need the analyzer choice; the second applies the choice
  logic [35:0] word;
  logic [3:0]  hashed_early;
  logic        want_move, want_place, want_allocate, want_free, want_connect, mismatch, clear_idle;
  logic        first_reserved;
  session_t    first_entry;
  logic        first_stale;

  always_comb begin
    first_entry    = compute_item.op.handle[0] ? session_t'(read_data[35:18]) : session_t'(read_data[17:0]);
    first_stale    = is_stale(first_entry.analyzer, first_entry.epoch, epoch);
    first_reserved = compute_item.op.handle[15:$clog2(npb_pkg::RESERVED_SESSIONS)] == '0;
  end

  session_op_kind_t first_kind;
  logic [3:0]       first_generation;
  assign first_kind       = compute_item.op.kind;
  assign first_generation = compute_item.op.generation;

  always_ff @(posedge clk) begin
    hashed_early <= choose_by_hash({wait2_item.op.handle[5:0], 10'd0}, usable_mask);
    hashed       <= hashed_early;
    word         <= read_data;
    entry        <= first_entry;
    for (int a = 0; a < ANALYZERS; a++) entry_onehot[a] <= first_entry.analyzer == 3'(a);
    mismatch      <= first_kind == SOP_TOUCH && !first_reserved
                     && (!first_entry.valid || first_entry.generation != first_generation);
    // reserved sessions are placed by hash, when first used and when stale
    want_place    <= (first_kind == SOP_TOUCH || first_kind == SOP_REBIND) && first_reserved
                     && ((!first_entry.valid && first_kind == SOP_TOUCH) || (first_entry.valid && first_stale));
    want_move     <= (first_kind == SOP_REBIND || (first_kind == SOP_TOUCH && first_entry.generation == first_generation))
                     && !first_reserved && first_entry.valid && first_stale;
    clear_idle    <= first_kind == SOP_TOUCH && !first_reserved && first_entry.valid
                     && first_entry.generation == first_generation;
    want_allocate <= first_kind == SOP_ALLOCATE && !first_entry.valid;
    want_connect  <= first_kind == SOP_CONNECT && first_entry.valid && first_entry.connections != 3'd7;
    // a count of 7 is sticky
    want_free     <= first_kind == SOP_DISCONNECT && first_entry.valid && !first_reserved
                     && first_entry.connections == 3'd1;
  end

  assign current_kind   = update_item.op.kind;
  assign current_handle = update_item.op.handle;
  assign reserved       = current_handle[15:$clog2(npb_pkg::RESERVED_SESSIONS)] == '0;

  always_comb begin
    updated        = entry;
    place_reserved = want_place && !hashed[3];
    move_entry     = want_move && best_valid;
    allocate_entry = want_allocate && best_valid;
    free_entry     = want_free;
    refused        = mismatch || (current_kind == SOP_ALLOCATE && !allocate_entry);

    if (clear_idle) updated.idle = '0;
    if (want_connect) updated.connections = entry.connections + 3'd1;
    if (current_kind == SOP_DISCONNECT && entry.valid && !reserved && entry.connections != '0
        && entry.connections != 3'd7)
      updated.connections = entry.connections - 3'd1;
    if (allocate_entry) begin
      updated.valid       = 1'b1;
      updated.analyzer    = best;
      updated.epoch       = epoch[best];
      updated.connections = '0;
      updated.idle        = '0;
    end
    if (place_reserved) begin
      updated.valid    = 1'b1;
      updated.analyzer = hashed[2:0];
      updated.epoch    = epoch[hashed[2:0]];
    end
    if (move_entry) begin
      updated.analyzer = best;
      updated.epoch    = epoch[best];
    end
    if (free_entry) begin
      updated.valid       = 1'b0;
      updated.generation  = entry.generation + 4'd1;
      updated.connections = '0;
      updated.idle        = '0;
    end
  end

  // age sweep of one word, both entries
  session_t [1:0] aged;
  logic [1:0]     aged_free;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      session_t e, a;
      e = session_t'(word[18*h +: 18]);
      a = e;
      aged_free[h] = 1'b0;
      if (e.valid) begin
        a.idle = saturated_increment(e.idle);
        if (age_limit != '0 && saturated_increment(e.idle) >= age_limit) begin
          aged_free[h] = 1'b1;
          a.valid       = 1'b0;
          a.generation  = e.generation + 4'd1;
          a.connections = '0;
          a.idle        = '0;
        end
      end
      aged[h] = a;
    end
  end

  // compute and write
  always_ff @(posedge clk) begin
    write_enable    <= 1'b0;
    result_valid    <= 1'b0;
    event_allocated <= 1'b0;
    event_freed     <= 1'b0;
    event_aged      <= '0;
    event_moved     <= 1'b0;

    if (update_item.valid && update_item.sweep) begin
      write_enable <= aged != word;
      write_word   <= word_of(update_item);
      write_data   <= aged;
      event_aged   <= aged_free;
      for (int a = 0; a < ANALYZERS; a++) begin
        sessions[a] <= sessions[a]
                     - 17'(aged_free[0] && word[16:14] == 3'(a))
                     - 17'(aged_free[1] && word[34:32] == 3'(a));
      end
      total <= total - 17'(aged_free[0]) - 17'(aged_free[1]);
    end else if (update_item.valid) begin
      write_enable <= current_kind != SOP_READ && !refused;
      write_word   <= current_handle[15:1];
      write_data   <= current_handle[0] ? {updated, word[17:0]} : {word[35:18], updated};
      result.entry   <= updated;
      result.usable  <= updated.valid && !is_stale(updated.analyzer, updated.epoch, epoch);
      result.refused <= refused;
      result_valid <= !update_item.owner;

      if (!reserved) begin
        for (int a = 0; a < ANALYZERS; a++) begin
          sessions[a] <= sessions[a]
                       + 17'((allocate_entry || move_entry) && best_onehot[a])
                       - 17'((free_entry || move_entry) && entry_onehot[a]);
        end
        total <= total + 17'(allocate_entry) - 17'(free_entry);
      end
      event_allocated <= allocate_entry;
      event_freed     <= free_entry;
      event_moved     <= move_entry || (place_reserved && entry.valid);
    end

    // age sweep
    if (age_start) age_request <= 1'b1;
    if (sweep_pick) begin
      age_word <= age_word + 15'd1;
      if (age_word == 15'h7FFF) begin
        age_word    <= FIRST_AGED_WORD;
        age_request <= 1'b0;
      end
    end

    // flush
    if (flush_start) flush_request <= 1'b1;
    if (flush_request && pipe_empty) begin
      flush_request <= 1'b0;
      flushing      <= 1'b1;
      flush_word    <= '0;
      age_request   <= 1'b0;
      age_word      <= FIRST_AGED_WORD;
    end
    if (flushing) begin
      write_enable <= !flush_word[15];
      write_word   <= flush_word[14:0];
      write_data   <= '0;
      flush_word   <= flush_word + 16'd1;
      sessions     <= '0;
      total        <= '0;
      if (flush_word[15]) flushing <= 1'b0;
    end

    if (reset) begin
      flush_request <= 1'b1;
      flushing      <= 1'b0;
      age_request   <= 1'b0;
      age_word      <= FIRST_AGED_WORD;
      write_enable  <= 1'b0;
      result_valid  <= 1'b0;
      sessions      <= '0;
      total         <= '0;
    end
  end

endmodule
