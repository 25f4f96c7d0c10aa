module session_store (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [14:0] write_word,
  input  logic [35:0] write_data,
  input  logic [14:0] read_word,
  output logic [35:0] read_data
);

  // each bank's output is registered next to its block RAMs and the bank
  // select follows a clock later, so a read returns in three clocks
  logic [15:0][35:0] bank_data;
  logic [3:0]        bank_select;
  logic [3:0]        bank_select_q;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [35:0] memory [2048];
    logic [35:0] raw;

    always_ff @(posedge clk) begin
      if (write_enable && write_word[14:11] == 4'(b)) memory[write_word[10:0]] <= write_data;
      raw <= memory[read_word[10:0]];
      bank_data[b] <= raw;
    end
  end

  always_ff @(posedge clk) begin
    bank_select   <= read_word[14:11];
    bank_select_q <= bank_select;
    read_data     <= bank_data[bank_select_q];
  end

endmodule
