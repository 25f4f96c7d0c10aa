module table_stash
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

  // every mix, handle and state feeds a compare and stays in a register, while
  // the read ports take their words from distributed RAM copies written in the
  // same clock, which are far smaller than two 16-way multiplexers. An entry
  // keeps its whole mix, and the tag of its slot is mix[63:18].
  typedef struct packed {
    logic [15:0] handle;
    logic [3:0]  generation;
    slot_state_t state;
  } contents_t;

  logic [STASH_SIZE-1:0]       valid;
  logic [STASH_SIZE-1:0][63:0] mixes;

  // the register copy of the generation has no reader and is trimmed in
  // synthesis. It keeps the contents layout that the top-level testbench
  // writes when it fills the table.
  /* verilator lint_off UNUSEDSIGNAL */
  contents_t [STASH_SIZE-1:0]  contents;
  /* verilator lint_on UNUSEDSIGNAL */

  (* ram_style = "distributed" *) logic [67:0] entry_words [STASH_SIZE];
  (* ram_style = "distributed" *) logic [85:0] scan_words [STASH_SIZE];

  // write enables
  logic [STASH_SIZE-1:0] load;

  always_comb
    for (int i = 0; i < STASH_SIZE; i++)
      load[i] = write && write_index == 4'(i);

  for (genvar i = 0; i < STASH_SIZE; i++) begin : entries
    always_ff @(posedge clk) begin
      if (load[i]) begin
        mixes[i]    <= write_mix;
        contents[i] <= {write_handle, write_generation, write_state};
      end
      if (reset || clear) valid[i] <= 1'b0;
      else if (load[i]) valid[i] <= write_valid;
    end
  end

  always_ff @(posedge clk)
    if (write) begin
      entry_words[write_index] <= {write_mix[63:18], write_handle, write_generation, write_state};
      scan_words[write_index]  <= {write_mix, write_handle, write_generation, write_state};
    end

  // the mix compares are registered, and the encode takes them with the valid
  // and skip bits of the next clock, so a match follows a change of mix or of
  // an entry by two clocks and a change of skip by one
  logic [STASH_SIZE-1:0] same_mix;
  logic [STASH_SIZE-1:0] hit;

  always_ff @(posedge clk)
    for (int i = 0; i < STASH_SIZE; i++) same_mix[i] <= mixes[i] == mix;

  always_comb
    for (int i = 0; i < STASH_SIZE; i++) hit[i] = valid[i] && same_mix[i] && !skip[i];

  always_ff @(posedge clk) begin
    match <= |hit;
    match_index <= '0;
    for (int i = STASH_SIZE - 1; i >= 0; i--)
      if (hit[i]) match_index <= 4'(i);
  end

  // the compares are registered before the encode, so the answer follows a
  // change of pending_queue by two clocks
  (* keep *) logic [STASH_SIZE-1:0] same_queue;
  logic [STASH_SIZE-1:0] pending_hit;

  always_comb
    for (int i = 0; i < STASH_SIZE; i++)
      same_queue[i] = contents[i].handle == pending_queue;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STASH_SIZE; i++)
      pending_hit[i] <= valid[i] && contents[i].state == SLOT_PENDING && same_queue[i];
    pending_match <= |pending_hit;
    pending_match_index <= '0;
    for (int i = STASH_SIZE - 1; i >= 0; i--)
      if (pending_hit[i]) pending_match_index <= 4'(i);
  end

  // read ports
  logic [67:0] entry_word;
  logic [85:0] scan_word;

  assign entry_word  = entry_words[index];
  assign scan_word   = scan_words[scan_index];
  assign entry_valid = valid[index];
  assign scan_valid  = valid[scan_index];
  assign scan_mix    = scan_word[85:22];

  // alternate and overflow read as zero
  assign entry      = slot_t'({entry_word, 2'b00});
  assign scan_entry = slot_t'({scan_word[85:40], scan_word[21:0], 2'b00});

  always_comb begin
    used = '0;
    for (int i = 0; i < STASH_SIZE; i++) used += 5'(valid[i]);
  end

  always_comb
    for (int i = 0; i < STASH_SIZE; i++) begin
      empty_entries[i] = !valid[i];
      bound_entries[i] = valid[i] && contents[i].state == SLOT_BOUND
                      && contents[i].handle[15:$clog2(RESERVED_SESSIONS)] != '0;
    end

endmodule
