// CLOCK_TO_OUTPUT is ignored by a simulator that runs without timing, and
// the model then drives read data on the clock edge itself.
module sram_model #(
  parameter realtime CLOCK_TO_OUTPUT = 4.2,
  parameter int      READ_TO_WRITE = 3
) (
  input  logic        clk,
  input  logic [20:0] address,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  input  logic        cen_n,
  input  logic        zz,
  input  logic [3:0]  bw_n
);

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [20:0] address;
  } access_t;

  logic [35:0] memory [1 << 21];
  access_t     stage_1, stage_2;
  logic [35:0] out_word;
  logic        out_valid;
  int          errors;
  longint      cycle;
  longint      last_read;

  initial begin
    for (int i = 0; i < (1 << 21); i++)
      memory[i] = '0;
    stage_1   = '0;
    stage_2   = '0;
    out_valid = 1'b0;
    out_word  = '0;
    errors    = 0;
    cycle     = 0;
    last_read = -100;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR: sram model at %0t: %s", $time, message);
  endtask

  // fault injection for parity tests
  task automatic flip_bit(input logic [20:0] word_address, input logic [5:0] bit_index);
    memory[word_address][bit_index] = ~memory[word_address][bit_index];
  endtask

  // arbitrary power-up contents: random words, of which about half fail their
  // parity. A 64-bit LCG keeps the fill the same under every simulator
  task automatic scramble(input int unsigned seed);
    logic [63:0] state;
    state = {32'h9E3779B9, seed};
    for (int i = 0; i < (1 << 21); i++) begin
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      memory[i] = state[63:28];
    end
  endtask

  function automatic logic [35:0] peek(input logic [20:0] word_address);
    return memory[word_address];
  endfunction

  // output driver
  logic        drive, drive_seen;
  logic [35:0] word_seen;
  assign drive = out_valid && !oe_n;
  assign #(CLOCK_TO_OUTPUT) drive_seen = drive;
  assign #(CLOCK_TO_OUTPUT) word_seen = out_word;
  assign dq = drive_seen ? word_seen : 36'bz;

  always @(posedge clk) begin
    access_t command;
    cycle++;

    // contention, sampled before this edge changes anything
    if (drive_seen && dq !== word_seen)
      fail("DQ driven by the controller while the SRAM drives read data");

    if (zz !== 1'b0)
      fail("ZZ must be low: sleep mode is not modelled");
    else if ($isunknown(cen_n))
      fail("unknown CEN#");
    else if (!cen_n) begin
      // new command
      command = '0;
      if ($isunknown({ce_n, adv_ld}))
        fail("unknown CE# or ADV/LD#");
      else if (adv_ld)
        fail("burst continue is never used");
      else if (!ce_n) begin
        if ($isunknown({we_n, address}))
          fail("unknown WE# or address with the SRAM selected");
        command.valid   = 1'b1;
        command.write   = !we_n;
        command.address = address;
        if (command.write && bw_n !== 4'b0000)
          fail("partial write: every write must be a whole word");
        if (command.write && cycle - last_read < longint'(READ_TO_WRITE))
          fail($sformatf("write %0d cycles after a read: the buses would collide", cycle - last_read));
        if (!command.write)
          last_read = cycle;
      end

      // data phase of the command two edges back
      out_valid <= 1'b0;
      if (stage_2.valid && stage_2.write) begin
        if ($isunknown(dq))
          fail($sformatf("write data unknown at word %06h", stage_2.address));
        memory[stage_2.address] = dq;
      end
      if (stage_2.valid && !stage_2.write) begin
        out_word  <= memory[stage_2.address];
        out_valid <= 1'b1;
      end

      stage_2 = stage_1;
      stage_1 = command;
    end
  end

  always @(negedge clk)
    if (drive_seen && dq !== word_seen)
      fail("DQ driven by the controller while the SRAM drives read data");

endmodule
