// rtl/core/fragment_table.sv of 717d35a, the distributed RAM table, with the
// module renamed
module fragment_table_reference (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  // lookup, answer two clocks later: the index, then the read and the compare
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

  typedef struct packed {
    logic [79:0] id;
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

  (* ram_style = "distributed" *)
  entry_t      entries [64];
  logic [63:0] valid;
  logic [5:0]  lookup_index;
  entry_t      read_entry;
  logic        read_valid;
  logic [79:0] wanted;

  // the folded index is registered and the distributed RAM read behind it, so
  // a record in the clock of a lookup is seen by it
  always_ff @(posedge clk) begin
    if (record) entries[fold(record_id)] <= '{record_id, record_is_key, record_mix, record_hash, record_analyzer};
    if (lookup) begin
      lookup_index <= fold(lookup_id);
      wanted       <= lookup_id;
    end
  end

  assign read_entry = entries[lookup_index];
  assign read_valid = valid[lookup_index];

  always_ff @(posedge clk) begin
    if (record) valid[fold(record_id)] <= 1'b1;
    if (reset || clear) valid <= '0;
  end

  always_ff @(posedge clk) begin
    hit          <= read_valid && read_entry.id == wanted;
    hit_is_key   <= read_entry.is_key;
    hit_mix      <= read_entry.mix;
    hit_hash     <= read_entry.hash;
    hit_analyzer <= read_entry.analyzer;
  end

endmodule
