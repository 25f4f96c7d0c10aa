package table_pkg;

  localparam int HANDLE_BITS = 16;
  localparam int SESSIONS    = 1 << HANDLE_BITS;

  // session map entry, 18 bits
  typedef struct packed {
    logic       valid;
    logic [2:0] analyzer;
    logic [2:0] epoch;
    logic [3:0] generation;
    logic [2:0] connections;
    logic [3:0] idle;
  } session_t;

  typedef enum logic [2:0] {
    SOP_READ        = 3'd0,  // no change
    SOP_TOUCH       = 3'd1,  // resolve a hit: place or rebind if stale, clear idle
    SOP_ALLOCATE    = 3'd2,  // take a free handle and choose its analyzer
    SOP_CONNECT     = 3'd3,  // one more PDN connection
    SOP_DISCONNECT  = 3'd4,  // one connection less, free at zero
    SOP_REBIND      = 3'd5,  // rebind pass
    SOP_AGE         = 3'd6   // age sweep
  } session_op_kind_t;

  typedef struct packed {
    session_op_kind_t       kind;
    logic [HANDLE_BITS-1:0] handle;
    logic [3:0]             generation;  // a touch of a full session must match it
  } session_op_t;

  typedef struct packed {
    logic     usable;     // valid, not stale, and its analyzer is known
    logic     refused;    // allocation found the handle in use or no analyzer, or a touch another generation
    session_t entry;      // after the operation
  } session_result_t;

  function automatic logic [2:0] live_count(input logic [5:0] mask);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 6; i++) count += 3'(mask[i]);
    return count;
  endfunction

  // i-th live analyzer with i = (hash * n) >> 16; n is at most 6, so shifts and adds
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] choose_by_hash(input logic [15:0] hash, input logic [5:0] mask);
    logic [2:0]  n;
    logic [18:0] product;
    logic [2:0]  index;
    logic [3:0]  chosen;
    logic [2:0]  seen;
    n = live_count(mask);
    product = (n[0] ? 19'(hash) : 19'd0) + (n[1] ? 19'(hash) << 1 : 19'd0) + (n[2] ? 19'(hash) << 2 : 19'd0);
    index = product[18:16];
    chosen = 4'b1000;
    seen = '0;
    for (int a = 0; a < 6; a++) begin
      if (mask[a]) begin
        if (seen == index && chosen[3]) chosen = 4'(a);
        seen += 3'd1;
      end
    end
    return chosen;  // bit 3 set when no analyzer is live
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the same choice in two steps, for a pipeline: the index, then the analyzer
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] live_index(input logic [15:0] hash, input logic [5:0] mask);
    logic [2:0]  n;
    logic [18:0] product;
    n = live_count(mask);
    product = (n[0] ? 19'(hash) : 19'd0) + (n[1] ? 19'(hash) << 1 : 19'd0) + (n[2] ? 19'(hash) << 2 : 19'd0);
    return {n == '0, product[18:16]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] live_select(input logic [3:0] index, input logic [5:0] mask);
    logic [3:0] chosen;
    logic [2:0] seen;
    chosen = 4'b1000;
    seen = '0;
    for (int a = 0; a < 6; a++) begin
      if (mask[a]) begin
        if (seen == index[2:0] && chosen[3] && !index[3]) chosen = 4'(a);
        seen += 3'd1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [31:0] round_constant(input logic [1:0] round);
    case (round)
      2'd0: return npb_pkg::FEISTEL_C0;
      2'd1: return npb_pkg::FEISTEL_C1;
      2'd2: return npb_pkg::FEISTEL_C2;
      default: return npb_pkg::FEISTEL_C3;
    endcase
  endfunction

  // load of one analyzer, count times cost by shift and add
  function automatic logic [19:0] weighted_load(input logic [16:0] count, input logic [3:0] cost);
    logic [19:0] c;
    c = 20'(count);
    return (cost[0] ? c : 20'd0) + (cost[1] ? c << 1 : 20'd0) + (cost[2] ? c << 2 : 20'd0) + (cost[3] ? c << 3 : 20'd0);
  endfunction

endpackage
