module session_store (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [14:0] write_word,
  input  logic [35:0] write_data,
  input  logic [14:0] read_word,
  input  logic        read_collision,   // a read of the word written in this clock
  output logic [35:0] read_data
);

  // each bank's output is registered next to its block RAMs, and a clock later
  // the bank read is picked by a one-hot AND-OR, so a read returns in three clocks
  logic [35:0] bank_data [16];
  logic [3:0]  bank_select;
  logic        collision;
  logic [35:0] written;
  logic [15:0] chosen;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    // a read and a write of one word in one clock leave the read undefined in
    // the block RAM. That read is replaced below, so synthesis is told not to
    // build its own bypass beside every block RAM.
    (* no_rw_check *)
    logic [35:0] memory [2048];
    logic [35:0] raw;

    always_ff @(posedge clk) begin
      if (write_enable && write_word[14:11] == 4'(b)) memory[write_word[10:0]] <= write_data;
      raw <= memory[read_word[10:0]];
      bank_data[b] <= raw;
    end
  end

  // a read of the word written in the same clock returns the new word
  logic [35:0] written_q;

  always_ff @(posedge clk) begin
    bank_select <= read_word[14:11];
    chosen      <= '0;
    if (!collision) chosen[bank_select] <= 1'b1;
    collision   <= read_collision;
    written     <= write_data;
    written_q   <= collision ? written : '0;
  end

  // an AND-OR of two banks a LUT4, then an OR of four; both levels are kept,
  // because synthesis otherwise maps the whole select into wide muxes at about
  // twice the LUT4
  (* keep *) logic [35:0] pair_data [8];
  (* keep *) logic [35:0] quad_data [2];

  always_comb begin
    for (int p = 0; p < 8; p++)
      pair_data[p] = (bank_data[2*p] & {36{chosen[2*p]}}) | (bank_data[2*p + 1] & {36{chosen[2*p + 1]}});
    for (int q = 0; q < 2; q++)
      quad_data[q] = pair_data[4*q] | pair_data[4*q + 1] | pair_data[4*q + 2] | pair_data[4*q + 3];
  end

  always_ff @(posedge clk) read_data <= quad_data[0] | quad_data[1] | written_q;

endmodule
