module table_stash_ref
  import npb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  // search, answered two clocks after mix; skipped entries never match
  input  logic [63:0] mix,
  input  logic [STASH_SIZE-1:0] skip,
  output logic        match,
  output logic [3:0]  match_index,

  input  logic [3:0]  index,
  output logic        entry_valid,
  output slot_t       entry,

  // pending slot of a queue
  input  logic [15:0] pending_queue,
  output logic        pending_match,
  output logic [3:0]  pending_match_index,

  input  logic [3:0]  scan_index,
  output logic        scan_valid,
  output logic [63:0] scan_mix,
  output slot_t       scan_entry,

  input  logic        write,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [63:0] write_mix,
  input  logic [15:0] write_handle,
  input  logic [3:0]  write_generation,
  input  slot_state_t write_state,

  output logic [4:0]  used,

  // entries an insert may take: empty ones, and bound ones of a full session
  output logic [STASH_SIZE-1:0] empty_entries,
  output logic [STASH_SIZE-1:0] bound_entries
);

  // an entry keeps its whole mix; the tag of its slot is mix[63:18]
  typedef struct packed {
    logic [15:0] handle;
    logic [3:0]  generation;
    slot_state_t state;
  } contents_t;

  logic [STASH_SIZE-1:0]       valid;
  logic [STASH_SIZE-1:0][63:0] mixes;
  contents_t [STASH_SIZE-1:0]  contents;

  function automatic slot_t as_slot(input logic [45:0] tag, input contents_t c);
    slot_t s;
    s = '0;
    s.tag        = tag;
    s.handle     = c.handle;
    s.generation = c.generation;
    s.state      = c.state;
    return s;
  endfunction

  logic [STASH_SIZE-1:0] same_mix;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STASH_SIZE; i++) same_mix[i] <= mixes[i] == mix;
    match <= 1'b0;
    match_index <= '0;
    for (int i = STASH_SIZE - 1; i >= 0; i--) begin
      if (valid[i] && same_mix[i] && !skip[i]) begin
        match <= 1'b1;
        match_index <= 4'(i);
      end
    end
  end

  // the compares are registered before the encode, so the answer follows a
  // change of pending_queue by two clocks
  logic [STASH_SIZE-1:0] pending_hit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STASH_SIZE; i++)
      pending_hit[i] <= valid[i] && contents[i].state == SLOT_PENDING && contents[i].handle == pending_queue;
    pending_match <= |pending_hit;
    pending_match_index <= '0;
    for (int i = STASH_SIZE - 1; i >= 0; i--)
      if (pending_hit[i]) pending_match_index <= 4'(i);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] entry_mix;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_mix   = mixes[index];
  assign entry_valid = valid[index];
  assign entry       = as_slot(entry_mix[63:18], contents[index]);
  assign scan_valid  = valid[scan_index];
  assign scan_mix    = mixes[scan_index];
  assign scan_entry  = as_slot(scan_mix[63:18], contents[scan_index]);

  always_ff @(posedge clk) begin
    if (write) begin
      valid[write_index]    <= write_valid;
      mixes[write_index]    <= write_mix;
      contents[write_index] <= {write_handle, write_generation, write_state};
    end
    if (reset || clear) valid <= '0;
  end

  always_comb begin
    used = '0;
    for (int i = 0; i < STASH_SIZE; i++) used += 5'(valid[i]);
  end

  always_comb
    for (int i = 0; i < STASH_SIZE; i++) begin
      empty_entries[i] = !valid[i];
      bound_entries[i] = valid[i] && contents[i].state == SLOT_BOUND && contents[i].handle >= 16'(RESERVED_SESSIONS);
    end

endmodule
