/* verilator lint_off DECLFILENAME */
module parser_lane
  import npb_pkg::*;
  import lane_pkg::*;
#(
  parameter int ANALYZERS = 4,
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 reset,

  input  stream32_t            rx_data,
  input  logic                 rx_valid,
  output logic                 rx_ready,

  output engine_request_t      request,
  output logic                 request_valid,
  input  logic                 request_ready,

  input  engine_response_t     response,
  input  logic                 response_valid,

  output logic [ANALYZERS:0]   egress_want,
  input  logic [ANALYZERS:0]   egress_grant,
  output stream64_t            egress_data,
  output logic                 egress_valid,
  input  logic                 egress_ready,
  output logic [15:0]          egress_queue_number,

  input  reg_request_t         reg_request,
  output logic [31:0]          reg_rdata
);

  localparam int DESTINATIONS    = ANALYZERS + 1;
  localparam int SLOTS           = 16;
  localparam int MAX_FRAME_BYTES = 2047;
  localparam logic [15:0] BLOCK  = 16'h0300 + 16'(16 * LANE);

  // slot ring, frames in arrival order
  logic [4:0]  head, order, tail;
  logic [4:0]  slots_used;
  logic        slots_full;
  logic [11:0] slot_start [SLOTS];
  logic [10:0] slot_length [SLOTS];
  logic [SLOTS-1:0] slot_decided, slot_done;
  logic [DESTINATIONS-1:0] slot_target [SLOTS];
  logic [15:0] slot_queue [SLOTS];

  assign slots_used = tail - head;

  // input skid of two words; the ready goes back to the port's region, so it
  // is a register that promises room for one more word
  stream32_t  skid_data [2];
  logic [1:0] skid_count;
  logic       skid_out;
  stream32_t  word;
  logic       word_valid, word_take, word_fire;

  assign word       = skid_data[skid_out];
  assign word_valid = skid_count != '0;

  always_ff @(posedge clk) begin
    if (rx_valid && rx_ready)
      skid_data[skid_out ^ skid_count[0]] <= rx_data;

    if (reset) begin
      skid_count <= '0;
      skid_out   <= 1'b0;
      rx_ready   <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(rx_valid && rx_ready) - 2'(word_fire);
      if (word_fire)
        skid_out <= !skid_out;
      rx_ready <= (skid_count + 2'(rx_valid && rx_ready) - 2'(word_fire)) < 2'd2;
    end
  end

  // ingress
  typedef enum logic [1:0] {INGRESS_IDLE, INGRESS_STORE, INGRESS_DROP} ingress_t;
  ingress_t    ingress;
  logic [11:0] write_pointer, frame_base, free_pointer;
  logic        buffer_full, frame_long;
  logic [11:0] frame_bytes, next_bytes;
  logic [2:0]  word_count;
  logic        frame_bad, store_fire, store_overflow, store_write;
  logic        count_bad, count_full;

  logic            parser_start, parser_cancel, parser_in_ready, parser_idle;
  logic            parser_result_valid, result_take, parser_overflow;
  logic            finished_valid, finished_take, path_full;
  engine_request_t parser_result;
  frame_class_t    parser_class;
  logic [3:0]      parser_frame;
  logic            clearing;

  assign word_fire      = word_valid && word_take;
  assign word_count     = (word.last && word.bytes != 2'd0) ? {1'b0, word.bytes} : 3'd4;
  assign next_bytes     = frame_bytes + {9'd0, word_count};
  assign frame_bad      = word.status != FRAME_GOOD;
  assign store_fire     = ingress == INGRESS_STORE && word_valid && parser_in_ready;
  assign store_overflow = buffer_full || frame_long;
  assign store_write    = store_fire && !store_overflow;

  // slots_full lags the ring by a clock, which is safe because the parser is
  // busy for more than ten clocks after every frame that takes a slot
  assign parser_start = !reset && !clearing && ingress == INGRESS_IDLE && word_valid && parser_idle && !slots_full;
  assign parser_cancel = store_fire && (store_overflow || (word.last && (frame_bad || path_full)));

  always_comb begin
    word_take = 1'b0;
    if (!reset)
      case (ingress)
        INGRESS_STORE: word_take = parser_in_ready;
        INGRESS_DROP:  word_take = 1'b1;
        default:       word_take = 1'b0;
      endcase
  end

  // a frame is dropped whole when it finds no slot, or when it ends while the
  // request and the finished parse are both held
  always_ff @(posedge clk) begin
    // the fill test lags two writes, so it stops two words short of the buffer size.
    // The free pointer is a clock older than the write pointer, which can only
    // overstate the fill.
    free_pointer <= (head != tail) ? slot_start[head[3:0]] : frame_base;
    buffer_full <= write_pointer - free_pointer >= 12'h7FE;
    slots_full <= slots_used == 5'(SLOTS);
    count_bad  <= 1'b0;
    count_full <= 1'b0;
    case (ingress)
      INGRESS_IDLE:
        if (parser_start) begin
          ingress <= INGRESS_STORE;
          frame_bytes <= '0;
          frame_long <= 1'b0;
        end else if (word_valid && parser_idle && !clearing) begin
          ingress <= INGRESS_DROP;
        end

      INGRESS_STORE:
        if (word_fire) begin
          if (store_overflow) begin
            write_pointer <= frame_base;
            if (word.last) begin
              count_bad  <= frame_bad;
              count_full <= !frame_bad;
              ingress <= INGRESS_IDLE;
            end else begin
              ingress <= INGRESS_DROP;
            end
          end else begin
            write_pointer <= write_pointer + 12'd1;
            frame_bytes <= next_bytes;
            // every word but the last adds four bytes
            frame_long <= frame_bytes > 12'(MAX_FRAME_BYTES - 8);
            if (word.last) begin
              ingress <= INGRESS_IDLE;
              if (frame_bad || path_full) begin
                write_pointer <= frame_base;
                count_bad  <= frame_bad;
                count_full <= !frame_bad;
              end else begin
                // frames start on a 64-bit word
                write_pointer <= write_pointer + 12'd1 + {11'd0, ~write_pointer[0]};
                frame_base    <= write_pointer + 12'd1 + {11'd0, ~write_pointer[0]};
                tail <= tail + 5'd1;
                parser_frame <= tail[3:0];
              end
            end
          end
        end

      INGRESS_DROP:
        if (word_fire && word.last) begin
          count_bad  <= frame_bad;
          count_full <= !frame_bad;
          ingress <= INGRESS_IDLE;
        end

      default: ingress <= INGRESS_IDLE;
    endcase

    if (store_write && word.last && !frame_bad && !path_full) begin
      slot_start[tail[3:0]]  <= frame_base;
      slot_length[tail[3:0]] <= next_bytes[10:0];
    end

    if (reset) begin
      ingress <= INGRESS_IDLE;
      write_pointer <= '0;
      frame_base <= '0;
      free_pointer <= '0;
      tail <= '0;
      count_bad <= 1'b0;
      count_full <= 1'b0;
    end
  end

  lane_parser parser (
    .clk             (clk),
    .reset           (reset),
    .start           (parser_start),
    .cancel          (parser_cancel),
    .in_data         (word.data),
    .in_count        (word_count),
    .in_last         (word.last),
    .in_valid        (store_write),
    .in_ready        (parser_in_ready),
    .idle            (parser_idle),
    .result_valid    (parser_result_valid),
    .result_take     (result_take),
    .result          (parser_result),
    .result_class    (parser_class),
    .result_overflow (parser_overflow)
  );

  // engine request and the finished parse behind it
  engine_request_t finished;

  // both are judged from the registers, so a request taken on the clock of a
  // last word does not save that frame; this keeps request_ready off ingress
  assign path_full     = request_valid && finished_valid;
  assign finished_take = finished_valid && (!request_valid || request_ready);
  assign result_take   = parser_result_valid && (!finished_valid || finished_take);

  always_ff @(posedge clk) begin
    if (result_take) begin
      finished <= parser_result;
      finished.lane <= 3'(LANE);
      finished.frame <= parser_frame;
      finished_valid <= 1'b1;
    end else if (finished_take) begin
      finished_valid <= 1'b0;
    end

    if (finished_take) begin
      request <= finished;
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end

    if (reset) begin
      finished_valid <= 1'b0;
      request_valid <= 1'b0;
    end
  end

  // engine response, placed in order per destination
  logic        order_ready, order_drop;
  logic [DESTINATIONS-1:0] order_target, response_target;
  logic [3:0]  order_slot;

  assign order_slot        = order[3:0];
  assign order_ready       = order != tail && slot_decided[order_slot];
  assign order_target      = slot_target[order_slot];
  assign order_drop        = order_target == '0;

  // the destination is decoded when the response arrives, one-hot and empty
  // for a frame that is dropped
  always_comb begin
    response_target = '0;
    if (response.disposition == DISP_PENDING)
      response_target[ANALYZERS] = 1'b1;
    else if (response.disposition != DISP_DISCARD)
      for (int d = 0; d < ANALYZERS; d++)
        if (response.analyzer == 3'(d))
          response_target[d] = 1'b1;
  end

  logic [4:0] queue_write [DESTINATIONS];
  logic [4:0] queue_read [DESTINATIONS];


  // egress copy
  typedef enum logic [1:0] {EGRESS_IDLE, EGRESS_LOAD, EGRESS_SEND, EGRESS_GAP} egress_t;
  egress_t     egress;
  logic [DESTINATIONS-1:0] grant_hit;
  logic [2:0]  grant_index;
  logic [3:0]  grant_slot;
  logic [3:0]  egress_slot;
  logic [10:0] egress_length;
  logic [8:0]  issue_left;
  logic [9:0]  read_pointer;
  logic        read_issue, read_held, read_first, read_last;
  logic [63:0] read_data;
  logic        issued_first;
  logic [63:0] out_data;
  logic        out_valid, out_first, out_last;
  logic        out_pop, out_load;

  lane_buffer buffer (
    .clk           (clk),
    .write_enable  (store_write),
    .write_address (write_pointer[10:0]),
    .write_data    (word.data),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  assign grant_hit = egress_grant & egress_want;

  // want and the head of each queue are registered, so a grant selects among
  // registers; both lag a push or a pop by one clock
  logic [3:0] head_slot [DESTINATIONS];

  for (genvar d = 0; d < DESTINATIONS; d++) begin : destination
    logic [3:0] queue_slot [SLOTS];

    always_ff @(posedge clk) begin
      if (order_ready && order_target[d])
        queue_slot[queue_write[d][3:0]] <= order_slot;
      head_slot[d] <= queue_slot[queue_read[d][3:0]];
      egress_want[d] <= queue_write[d] != queue_read[d] && !(egress == EGRESS_IDLE && grant_hit[d]);
      if (reset)
        egress_want[d] <= 1'b0;
    end
  end

  always_comb begin
    grant_index = '0;
    for (int d = DESTINATIONS - 1; d >= 0; d--)
      if (grant_hit[d])
        grant_index = 3'(d);
  end

  assign grant_slot   = head_slot[grant_index];
  // the block RAM read register holds a word until the output register takes
  // it, so the two form the output queue. The output register is loaded only
  // while a copy is sent, so its valid goes to the crossbar as it is.
  assign egress_valid = out_valid;
  assign out_pop      = egress_valid && egress_ready;
  assign out_load     = read_held && (!out_valid || out_pop);
  assign read_issue   = egress == EGRESS_SEND && issue_left != 9'd0 && (!read_held || out_load);

  always_comb begin
    egress_data        = '0;
    egress_data.data   = out_data;
    egress_data.first  = out_first;
    egress_data.last   = out_last;
    egress_data.bytes  = egress_length[2:0];
    egress_data.length = egress_length;
    egress_data.source = 3'(LANE);
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pointer <= read_pointer + 10'd1;
      issue_left <= issue_left - 9'd1;
      read_first <= issued_first;
      read_last <= issue_left == 9'd1;
      issued_first <= 1'b0;
    end

    if (read_issue)
      read_held <= 1'b1;
    else if (out_load)
      read_held <= 1'b0;

    if (out_load) begin
      out_data <= read_data;
      out_first <= read_first;
      out_last <= read_last;
      out_valid <= 1'b1;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end

    case (egress)
      EGRESS_IDLE:
        if (grant_hit != '0) begin
          egress_slot <= grant_slot;
          egress <= EGRESS_LOAD;
        end
      EGRESS_LOAD: begin
        egress_length <= slot_length[egress_slot];
        egress_queue_number <= slot_queue[egress_slot];
        read_pointer <= slot_start[egress_slot][10:1];
        issue_left <= 9'((slot_length[egress_slot] + 11'd7) >> 3);
        issued_first <= 1'b1;
        egress <= EGRESS_SEND;
      end
      EGRESS_SEND:
        if (out_pop && out_last)
          egress <= EGRESS_GAP;
      default:
        egress <= EGRESS_IDLE;
    endcase

    if (reset) begin
      egress <= EGRESS_IDLE;
      read_held <= 1'b0;
      issue_left <= '0;
      out_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset && out_valid && egress != EGRESS_SEND)
      $error("parser_lane %0d: egress word outside a copy", LANE);
`endif

  // slot state
  always_ff @(posedge clk) begin
    if (response_valid && response.lane == 3'(LANE)) begin
      slot_decided[response.frame] <= 1'b1;
      slot_target[response.frame] <= response_target;
      slot_queue[response.frame] <= response.queue_number;
    end

    if (order_ready) begin
      order <= order + 5'd1;
      if (order_drop)
        slot_done[order_slot] <= 1'b1;
    end
    for (int d = 0; d < DESTINATIONS; d++)
      if (order_ready && order_target[d])
        queue_write[d] <= queue_write[d] + 5'd1;

    if (egress == EGRESS_IDLE && grant_hit != '0)
      queue_read[grant_index] <= queue_read[grant_index] + 5'd1;

    if (out_pop && out_last)
      slot_done[egress_slot] <= 1'b1;

    if (head != order && slot_done[head[3:0]]) begin
      slot_done[head[3:0]] <= 1'b0;
      slot_decided[head[3:0]] <= 1'b0;
      head <= head + 5'd1;
    end

    if (reset) begin
      head <= '0;
      order <= '0;
      slot_decided <= '0;
      slot_done <= '0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        queue_write[d] <= '0;
        queue_read[d] <= '0;
      end
    end
  end

  // counters
  // The counts are kept in lookup-table RAM behind one incrementer. An event
  // sets a pending bit and one count is advanced a clock, so a count trails
  // its event by a few clocks. A sweep clears the RAM after reset, and no
  // frame is taken until it ends.
  localparam int COUNTERS = 8;
  logic [31:0] counter [COUNTERS];
  logic [31:0] count_value;
  logic [COUNTERS-1:0] count_event, count_pending;
  logic [2:0]  count_pick, count_index, count_address, clear_index;
  logic        count_step, count_held;

  assign count_event = {
    result_take && parser_overflow,
    result_take && parser_class == CLASS_FRAGMENT,
    result_take && parser_result.kind == REQ_HASH && parser_result.fragment != FRAG_LATER,
    result_take && parser_class == CLASS_GTPC,
    result_take && parser_class == CLASS_GTPU,
    count_full,
    count_bad,
    result_take
  };

  always_comb begin
    count_pick = '0;
    for (int i = COUNTERS - 1; i >= 0; i--)
      if (count_pending[i])
        count_pick = 3'(i);
  end

  logic unused_register_bits;
  assign unused_register_bits = ^{reg_request.write, reg_request.wdata};

  // The register bus and the incrementer share the read port. A register
  // read holds the increment for that clock, which costs nothing because host
  // requests are many clocks apart.
  assign count_held    = count_step && reg_request.valid;
  assign count_address = reg_request.valid ? reg_request.address[2:0] : count_index;
  assign count_value   = counter[count_address];

  always_ff @(posedge clk) begin
    if (clearing)
      counter[clear_index] <= '0;
    else if (count_step && !count_held)
      counter[count_index] <= count_value + 32'd1;

    if (!count_held) begin
      count_step <= !clearing && count_pending != '0;
      count_index <= count_pick;
    end
    count_pending <= count_event
                     | (count_pending & ~((!clearing && !count_held && count_pending != '0)
                                          ? COUNTERS'(1) << count_pick : '0));
    clear_index <= clear_index + 3'd1;
    if (clear_index == 3'(COUNTERS - 1))
      clearing <= 1'b0;

    if (reg_request.valid)
      reg_rdata <= (reg_request.address[15:4] == BLOCK[15:4] && reg_request.address[3:0] < 4'(COUNTERS))
                   ? count_value : 32'd0;

    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
      count_step <= 1'b0;
      count_pending <= '0;
      reg_rdata <= '0;
    end
  end

endmodule
