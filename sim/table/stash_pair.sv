module stash_pair
  import npb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [63:0] mix,
  input  logic [15:0] skip,
  input  logic [3:0]  index,
  input  logic [15:0] pending_queue,
  input  logic [3:0]  scan_index,
  input  logic        write,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [63:0] write_mix,
  input  logic [15:0] write_handle,
  input  logic [3:0]  write_generation,
  input  logic [1:0]  write_state,
  output logic [2:0][255:0] observed
);

  logic [1:0]        match, entry_valid, pending_match, scan_valid;
  logic [1:0][3:0]   match_index, pending_match_index;
  slot_t [1:0]       entry, scan_entry;
  logic [1:0][63:0]  scan_mix;
  logic [1:0][4:0]   used;
  logic [1:0][15:0]  empty_entries, bound_entries;

  table_stash_ref reference (
    .clk, .reset, .clear, .mix, .skip, .match(match[0]), .match_index(match_index[0]),
    .index, .entry_valid(entry_valid[0]), .entry(entry[0]),
    .pending_queue, .pending_match(pending_match[0]), .pending_match_index(pending_match_index[0]),
    .scan_index, .scan_valid(scan_valid[0]), .scan_mix(scan_mix[0]), .scan_entry(scan_entry[0]),
    .write, .write_valid, .write_index, .write_mix, .write_handle, .write_generation,
    .write_state(slot_state_t'(write_state)), .used(used[0]),
    .empty_entries(empty_entries[0]), .bound_entries(bound_entries[0]));

  table_stash candidate (
    .clk, .reset, .clear, .mix, .skip, .match(match[1]), .match_index(match_index[1]),
    .index, .entry_valid(entry_valid[1]), .entry(entry[1]),
    .pending_queue, .pending_match(pending_match[1]), .pending_match_index(pending_match_index[1]),
    .scan_index, .scan_valid(scan_valid[1]), .scan_mix(scan_mix[1]), .scan_entry(scan_entry[1]),
    .write, .write_valid, .write_index, .write_mix, .write_handle, .write_generation,
    .write_state(slot_state_t'(write_state)), .used(used[1]),
    .empty_entries(empty_entries[1]), .bound_entries(bound_entries[1]));

  // every output of each side packed in one word, the third word flags a difference
  for (genvar s = 0; s < 2; s++) begin : sides
    assign observed[s] = 256'({match[s], match_index[s], entry_valid[s], entry[s], pending_match[s],
                               pending_match_index[s], scan_valid[s], scan_mix[s], scan_entry[s], used[s],
                               empty_entries[s], bound_entries[s]});
  end
  assign observed[2] = 256'(observed[0] != observed[1]);

endmodule
