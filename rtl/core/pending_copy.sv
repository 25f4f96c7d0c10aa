module pending_copy
  import npb_pkg::*;
#(
  parameter int ANALYZERS = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  // record set up by the sequencer, in release order
  input  logic                 load_valid,
  input  logic [10:0]          load_length,
  input  logic [2:0]           load_source,
  input  logic [2:0]           load_analyzer,
  input  logic                 load_fallback,
  input  logic [5:0]           load_entry,
  input  logic [15:0]          load_queue,
  output logic                 load_ready,
  output logic                 load_buffer,

  // data pairs from the SRAM, in order for each buffer
  input  logic                 fill_valid,
  input  logic                 fill_buffer,
  input  logic [63:0]          fill_data,

  output stream64_t            release_data,
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [2:0]           release_analyzer,
  input  logic [ANALYZERS-1:0] release_space_ok,

  output logic                 started,
  output logic [5:0]           started_entry,
  output logic [15:0]          started_queue,
  output logic [2:0]           started_analyzer,
  output logic                 started_fallback
);

  typedef struct packed {
    logic [10:0] length;
    logic [2:0]  source;
    logic [2:0]  analyzer;
    logic        fallback;
    logic [5:0]  entry;
    logic [15:0] queue_number;
    logic [7:0]  words;
  } record_t;

  logic [63:0] buffer [512];
  record_t [1:0] record;
  logic [1:0]  loaded;
  logic [7:0]  filled [2];
  logic        load_pointer;
  logic        copy_pointer;

  record_t load_record;

  assign load_record = '{load_length, load_source, load_analyzer, load_fallback, load_entry, load_queue,
                         8'((12'(load_length) + 12'd7) >> 3)};
  assign load_ready  = !loaded[load_pointer];
  assign load_buffer = load_pointer;

  // fill
  always_ff @(posedge clk) begin
    if (fill_valid)
      buffer[{fill_buffer, filled[fill_buffer]}] <= fill_data;
  end

  // copy state
  typedef enum logic [1:0] {C_IDLE, C_OFFER, C_SEND} copy_state_t;
  copy_state_t copy_state;
  record_t     current;
  logic [7:0]  read_index;
  logic        copy_ready;

  logic [7:0] space_ok;

  assign space_ok   = 8'(release_space_ok);

  // both buffers are checked side by side, and the record being copied is
  // held in its own register, to keep the buffer select off the long paths
  logic [1:0] buffer_ready;

  always_comb
    for (int b = 0; b < 2; b++)
      buffer_ready[b] = loaded[b] && filled[b] == record[b].words && space_ok[record[b].analyzer];

  assign copy_ready = buffer_ready[copy_pointer];

  // up to three words read ahead, and the offered word in its own register
  logic [63:0] ahead [4];
  logic [1:0]  ahead_head;
  logic [1:0]  ahead_tail;
  logic [2:0]  ahead_count;
  logic        read_issue;
  logic        read_back;
  logic [63:0] read_word;
  logic        take_word;
  logic        offer_load;
  stream64_t   offer;
  logic        offer_valid;
  logic [7:0]  offer_index;

  assign take_word  = offer_valid && release_ready;
  assign offer_load = copy_state != C_IDLE && ahead_count != '0 && (!offer_valid || take_word);
  assign read_issue = copy_state != C_IDLE && read_index != current.words
                      && (ahead_count + 3'(read_back) - 3'(offer_load)) < 3'd3;

  always_ff @(posedge clk) begin
    if (read_issue)
      read_word <= buffer[{copy_pointer, read_index}];
    if (read_back)
      ahead[ahead_tail] <= read_word;
    if (offer_load) begin
      offer        <= '0;
      offer.data   <= ahead[ahead_head];
      offer.first  <= offer_index == '0;
      offer.last   <= offer_index == current.words - 8'd1;
      offer.bytes  <= current.length[2:0];
      offer.length <= current.length;
      offer.source <= current.source;
    end
  end

  assign release_data     = offer;
  assign release_valid    = offer_valid;
  assign release_analyzer = current.analyzer;

  assign started          = take_word && offer.first;
  assign started_entry    = current.entry;
  assign started_queue    = current.queue_number;
  assign started_analyzer = current.analyzer;
  assign started_fallback = current.fallback;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded       <= '0;
      filled[0]    <= '0;
      filled[1]    <= '0;
      load_pointer <= 1'b0;
      copy_pointer <= 1'b0;
      copy_state   <= C_IDLE;
      read_index   <= '0;
      offer_index  <= '0;
      offer_valid  <= 1'b0;
      ahead_head   <= '0;
      ahead_tail   <= '0;
      ahead_count  <= '0;
      read_back    <= 1'b0;
    end else begin
      if (load_valid && load_ready) begin
        record[load_pointer] <= load_record;
        loaded[load_pointer]  <= 1'b1;
        filled[load_pointer]  <= '0;
        load_pointer          <= !load_pointer;
      end
      if (fill_valid)
        filled[fill_buffer] <= filled[fill_buffer] + 8'd1;

      read_back <= read_issue;
      if (read_issue)
        read_index <= read_index + 8'd1;
      if (read_back)
        ahead_tail <= ahead_tail + 2'd1;
      if (offer_load) begin
        ahead_head  <= ahead_head + 2'd1;
        offer_index <= offer_index + 8'd1;
      end
      ahead_count <= ahead_count + 3'(read_back) - 3'(offer_load);
      if (take_word && !offer_load)
        offer_valid <= 1'b0;
      if (offer_load)
        offer_valid <= 1'b1;

      case (copy_state)
        C_IDLE:
          if (copy_ready) begin
            copy_state  <= C_OFFER;
            current     <= record[copy_pointer];
            read_index  <= '0;
            offer_index <= '0;
          end
        C_OFFER:
          if (take_word)
            copy_state <= C_SEND;
        default: ;
      endcase
      if (take_word && offer.last) begin
        copy_state           <= C_IDLE;
        loaded[copy_pointer] <= 1'b0;
        copy_pointer         <= !copy_pointer;
      end
    end
  end

endmodule
