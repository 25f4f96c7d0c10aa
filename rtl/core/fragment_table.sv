module fragment_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  // lookup, answer three clocks later: the block RAM read, its register, then the compare
  input  logic        lookup,
  input  logic [79:0] lookup_id,
  output logic        hit,
  output logic        hit_is_key,
  output logic [63:0] hit_mix,
  output logic [31:0] hit_hash,
  output logic [3:0]  hit_analyzer,   // bit 3: the first fragment was discarded

  input  logic        record,
  input  logic [79:0] record_id,
  input  logic        record_is_key,
  input  logic [63:0] record_mix,
  input  logic [31:0] record_hash,
  input  logic [3:0]  record_analyzer
);

  // an entry keeps the identifier without its lowest group, which follows from
  // the index and the other groups. 175 bits fill five block RAMs.
  typedef struct packed {
    logic [79:6] id;
    logic        is_key;
    logic [63:0] mix;
    logic [31:0] hash;
    logic [3:0]  analyzer;
  } entry_t;

  // XOR of the 6-bit groups of the identifier, bit 0 upward
  function automatic logic [5:0] fold(input logic [79:0] id);
    logic [83:0] padded;
    logic [5:0]  result;
    padded = {4'd0, id};
    result = '0;
    for (int i = 0; i < 14; i++) result ^= padded[6*i +: 6];
    return result;
  endfunction

  // no_rw_check: a record never meets a read of the same clock (checked below)
  (* ram_style = "block", no_rw_check *)
  entry_t      entries [64];
  logic [63:0] valid;
  entry_t      stored;
  entry_t      read_entry;
  logic [5:0]  read_index;
  logic        read_valid;
  logic [79:6] read_wanted, compare_wanted;

  // read
  always_ff @(posedge clk) begin
    if (record) entries[fold(record_id)] <= '{record_id[79:6], record_is_key, record_mix, record_hash, record_analyzer};
    if (lookup) begin
      stored      <= entries[fold(lookup_id)];
      read_index  <= fold(lookup_id);
      read_wanted <= lookup_id[79:6];
    end
  end

  // the block RAM output goes straight into a register, because it is too
  // slow to feed the compare in the same clock. The valid bit is read in the
  // clock after the lookup, so a clear in that clock does not change the answer.
  always_ff @(posedge clk) begin
    read_entry     <= stored;
    read_valid     <= valid[read_index];
    compare_wanted <= read_wanted;
  end

  always_ff @(posedge clk) begin
    if (record) valid[fold(record_id)] <= 1'b1;
    if (reset || clear) valid <= '0;
  end

  // compare
  always_ff @(posedge clk) begin
    hit          <= read_valid && read_entry.id == compare_wanted;
    hit_is_key   <= read_entry.is_key;
    hit_mix      <= read_entry.mix;
    hit_hash     <= read_entry.hash;
    hit_analyzer <= read_entry.analyzer;
  end

`ifndef SYNTHESIS
  // the block RAM has no pass-through, so a record must not come in the clock
  // of a lookup
  always_ff @(posedge clk) begin
    if (!reset && record && lookup)
      $error("fragment_table: record in the clock of a lookup");
  end
`endif

endmodule
