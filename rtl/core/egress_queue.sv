module egress_queue
  import npb_pkg::*;
#(
  parameter int ANALYZER = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  stream64_t    write_data,
  input  logic         write_valid,
  output logic         write_ready,
  output logic         release_space_ok,
  input  logic         record_drop,

  output stream32_t    tx_data,
  output logic         tx_valid,
  input  logic         tx_ready,

  // every register here is read-only
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_request_t reg_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata
);

  localparam int DEPTH        = EGRESS_QUEUE_WORDS;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int OUTPUT_DEPTH = 4;

  // a release starts only while the queue holds at most two maximum frames.
  // This is stricter than keeping one maximum frame per lane plus one free
  // after the record, and leaves lane bursts nearly the whole queue. Two
  // frames keep the line busy until the next release is copied.
  localparam int RELEASE_LIMIT = 2 * MAX_FRAME_WORDS;

  localparam logic [15:0] REGISTER_BASE = 16'h0100 + 16'(16 * ANALYZER);

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [2:0]  bytes;
  } entry_t;

  // input register; the source tap is unused until the VLAN tag is added
  /* verilator lint_off UNUSEDSIGNAL */
  stream64_t input_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      input_valid;

  logic [COUNT_BITS:0] frame_need;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= write_valid && write_ready;
    input_data <= write_data;
    frame_need <= (COUNT_BITS + 1)'(({2'b00, write_data.length} + 13'd7) >> 3);
  end

  always_ff @(posedge clk) write_ready <= !reset;

  // admission at the first word
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] readable;
  logic                  frame_fits;
  logic                  keeping;

  assign frame_fits = ({1'b0, reserved} + frame_need) <= (COUNT_BITS + 1)'(DEPTH);

  logic accept_first;
  logic write_word;
  logic drop_frame;

  assign accept_first = input_valid && input_data.first && frame_fits;
  assign drop_frame   = input_valid && input_data.first && !frame_fits;
  assign write_word   = input_valid && (input_data.first ? frame_fits : keeping);

  always_ff @(posedge clk) begin
    if (reset)
      keeping <= 1'b0;
    else if (input_valid) begin
      if (input_data.first)
        keeping <= frame_fits && !input_data.last;
      else if (input_data.last)
        keeping <= 1'b0;
    end
  end

  // store
  entry_t                  memory [DEPTH];
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (write_word)
      memory[write_address] <= '{input_data.data, input_data.last, input_data.bytes};
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_address <= '0;
    else if (write_word)
      write_address <= (write_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : write_address + 1'b1;
  end

  // read request; a copy writes one word every clock, so a word can be read
  // as soon as it is written
  logic                                  read_issue;
  logic [$clog2(OUTPUT_DEPTH+1)-1:0]     output_credit;
  logic                                  output_pop;
  logic [1:0]                            read_pipe;

  assign read_issue = (readable != '0) && (output_credit != '0);

  always_ff @(posedge clk) begin
    if (reset)
      read_address <= '0;
    else if (read_issue)
      read_address <= (read_address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : read_address + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      readable <= '0;
    end else begin
      reserved <= reserved + (accept_first ? frame_need[COUNT_BITS-1:0] : '0) - COUNT_BITS'(read_issue);
      readable <= readable + COUNT_BITS'(write_word) - COUNT_BITS'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      output_credit <= ($clog2(OUTPUT_DEPTH+1))'(OUTPUT_DEPTH);
    else
      output_credit <= output_credit - 3'(read_issue) + 3'(output_pop);
  end

  always_ff @(posedge clk) release_space_ok <= !reset && (reserved <= COUNT_BITS'(RELEASE_LIMIT));

  // two-clock read to keep the block RAM output path short
  entry_t read_word;
  entry_t read_word_q;

  always_ff @(posedge clk) begin
    if (read_issue)
      read_word <= memory[read_address];
    read_word_q <= read_word;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[0], read_issue};
  end

  // output buffer
  entry_t                              output_entry [OUTPUT_DEPTH];
  logic [$clog2(OUTPUT_DEPTH)-1:0]     output_head;
  logic [$clog2(OUTPUT_DEPTH)-1:0]     output_tail;
  logic [$clog2(OUTPUT_DEPTH+1)-1:0]   output_count;
  logic                                second_half;

  always_ff @(posedge clk) begin
    if (read_pipe[1])
      output_entry[output_tail] <= read_word_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_head  <= '0;
      output_tail  <= '0;
      output_count <= '0;
    end else begin
      if (read_pipe[1])
        output_tail <= output_tail + 1'b1;
      if (output_pop)
        output_head <= output_head + 1'b1;
      output_count <= output_count + 3'(read_pipe[1]) - 3'(output_pop);
    end
  end

  // 64 to 32 bits
  entry_t     head;
  logic [3:0] head_bytes;
  logic       upper_last;
  stream32_t  word;
  logic       word_take;
  logic       tx_fire;

  assign head       = output_entry[output_head];
  assign head_bytes = (head.bytes == 3'd0) ? 4'd8 : {1'b0, head.bytes};
  assign upper_last = head.last && (head_bytes <= 4'd4);

  always_comb begin
    word.status = FRAME_GOOD;
    if (!second_half) begin
      word.data  = head.data[63:32];
      word.last  = upper_last;
      word.bytes = upper_last ? head_bytes[1:0] : 2'd0;
    end else begin
      word.data  = head.data[31:0];
      word.last  = head.last;
      word.bytes = head.last ? 2'(head_bytes - 4'd4) : 2'd0;
    end
  end

  // transmit register; the ready is a register of the transmit fifo
  assign tx_fire    = tx_valid && tx_ready;
  assign word_take  = output_count != '0 && (!tx_valid || tx_ready);
  assign output_pop = word_take && (second_half || upper_last);

  always_ff @(posedge clk) begin
    if (word_take)
      tx_data <= word;

    if (reset) begin
      tx_valid    <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (word_take)
        tx_valid <= 1'b1;
      else if (tx_ready)
        tx_valid <= 1'b0;
      if (word_take)
        second_half <= !second_half && !upper_last;
    end
  end

  // counters
  // each event is registered and counted a clock later, to keep the
  // admission compare and the transmit fifo's ready off the 32-bit carry chains
  logic [31:0] tx_frames;
  logic [31:0] tx_bytes;
  logic [31:0] drops;
  logic [2:0]  word_bytes;
  logic        frame_sent;
  logic [2:0]  bytes_sent;
  logic [1:0]  drops_seen;

  assign word_bytes = (tx_data.last && tx_data.bytes != 2'd0) ? {1'b0, tx_data.bytes} : 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_sent <= 1'b0;
      bytes_sent <= '0;
      drops_seen <= '0;
    end else begin
      frame_sent <= tx_fire && tx_data.last;
      bytes_sent <= tx_fire ? word_bytes : 3'd0;
      drops_seen <= 2'(drop_frame) + 2'(record_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_frames <= '0;
      tx_bytes  <= '0;
      drops     <= '0;
    end else begin
      if (frame_sent)
        tx_frames <= tx_frames + 1'b1;
      tx_bytes <= tx_bytes + 32'(bytes_sent);
      drops    <= drops + 32'(drops_seen);
    end
  end

  // register read
  always_ff @(posedge clk) begin
    if (reset)
      reg_rdata <= '0;
    else if (reg_request.valid) begin
      reg_rdata <= '0;
      if (!reg_request.write) begin
        case (reg_request.address)
          REGISTER_BASE + 16'd4: reg_rdata <= tx_frames;
          REGISTER_BASE + 16'd5: reg_rdata <= tx_bytes;
          REGISTER_BASE + 16'd6: reg_rdata <= drops;
          default: ;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // the stream length must match the words that follow it, and a copy may
  // not pause because the frame is already on its way to the MAC
  logic [COUNT_BITS:0] frame_words_left;

  always_ff @(posedge clk) begin
    if (reset)
      frame_words_left <= '0;
    else if (!input_valid) begin
      if (frame_words_left != '0)
        $error("egress_queue %0d: copy paused in mid-frame", ANALYZER);
    end else begin
      if (input_data.first)
        frame_words_left <= frame_need - 1'b1;
      else
        frame_words_left <= frame_words_left - 1'b1;
      if (input_data.last && (input_data.first ? frame_need != 1 : frame_words_left != 1))
        $error("egress_queue %0d: frame words do not match its length", ANALYZER);
    end
  end
`endif

endmodule
