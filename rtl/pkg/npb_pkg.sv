package npb_pkg;

  // variant geometry
  localparam int PORTS         = 8;
  localparam int MAX_TAPS      = 4;
  localparam int MAX_ANALYZERS = 6;

  typedef enum logic [1:0] {
    FRAME_GOOD    = 2'd0,
    FRAME_FCS     = 2'd1,
    FRAME_LENGTH  = 2'd2,
    FRAME_OVERRUN = 2'd3
  } frame_status_t;

  // frame stream, 32 bits, first byte of the frame in data[31:24]
  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic [1:0]  bytes;     // valid bytes on the last word, 0 means 4
    frame_status_t status;  // on the last word
  } stream32_t;

  // egress write stream, 64 bits, first byte in data[63:56]
  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [2:0]  bytes;     // valid bytes on the last word, 0 means 8
    logic [10:0] length;    // frame length in bytes, valid with first
    logic [2:0]  source;    // tap number, valid with first
  } stream64_t;

  // key and hashing
  typedef struct packed {
    logic [31:0] address;   // node IPv4 address or IPv6 XOR fold
    logic [31:0] teid;
  } key_t;

  localparam logic [31:0] FEISTEL_C0 = 32'h9E37_79B9;
  localparam logic [31:0] FEISTEL_C1 = 32'h7F4A_7C15;
  localparam logic [31:0] FEISTEL_C2 = 32'hF39C_C060;
  localparam logic [31:0] FEISTEL_C3 = 32'h5CED_C834;

  localparam int BUCKET_BITS = 18;
  localparam int TAG_BITS    = 46;
  localparam int STASH_SIZE  = 16;

  function automatic logic [31:0] rotl32(input logic [31:0] x, input int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic logic [31:0] feistel_f(input logic [31:0] x, input logic [31:0] c);
    return rotl32(x, 5) ^ rotl32(x, 11) ^ (x + c);
  endfunction

  function automatic logic [63:0] key_mix(input key_t k);
    logic [31:0] left, right, next;
    left  = k.address;
    right = k.teid;
    next = left ^ feistel_f(right, FEISTEL_C0); left = right; right = next;
    next = left ^ feistel_f(right, FEISTEL_C1); left = right; right = next;
    next = left ^ feistel_f(right, FEISTEL_C2); left = right; right = next;
    next = left ^ feistel_f(right, FEISTEL_C3); left = right; right = next;
    return {left, right};
  endfunction

  function automatic logic [17:0] alternate_step(input logic [45:0] tag);
    logic [17:0] step;
    step = tag[17:0] ^ tag[35:18] ^ {8'd0, tag[45:36]};
    return (step == 18'd0) ? 18'd1 : step;
  endfunction

  // session table slot, 70 data bits in one word pair
  typedef enum logic [1:0] {
    SLOT_EMPTY   = 2'd0,
    SLOT_BOUND   = 2'd1,
    SLOT_PENDING = 2'd2,
    SLOT_SPARE   = 2'd3
  } slot_state_t;

  typedef struct packed {
    logic [45:0] tag;
    logic [15:0] handle;      // session, or pending queue
    logic [3:0]  generation;  // idle sweeps when handle is a reserved session
    slot_state_t state;
    logic        alternate;   // key lives in its alternate bucket
    logic        overflow;    // slot 0: a key of this primary bucket lives elsewhere
  } slot_t;

  localparam int RESERVED_SESSIONS = 64;

  // SRAM map, word addresses
  localparam logic [20:0] TABLE_BASE   = 21'h00_0000;
  localparam logic [20:0] PENDING_BASE = 21'h10_0000;
  localparam int          PENDING_WORDS = 1 << 20;
  localparam int          PENDING_QUEUES = 45056;

  // SRAM client request, one word pair
  typedef struct packed {
    logic        write;
    logic [19:0] pair;        // word address divided by two
    logic [69:0] wdata;       // [69:35] to the even word, [34:0] to the odd word
    logic [5:0]  tag;
  } sram_req_t;

  typedef struct packed {
    logic [69:0] rdata;
    logic [1:0]  parity_error; // [1] even word, [0] odd word
    logic [5:0]  tag;
  } sram_rsp_t;

  // pending log record header, one word pair
  typedef struct packed {
    logic [10:0] length;      // frame bytes without FCS
    logic [18:0] next;        // pair offset of the next record of the queue
    logic        has_next;
    logic [15:0] queue_number;
    logic [2:0]  source;      // tap number
    logic [15:0] arrival;     // arrival time in 1 us ticks
    logic [3:0]  spare;
  } record_header_t;

  // lane to engine request
  typedef enum logic [2:0] {
    REQ_HASH  = 3'd0,         // not GTP, five-tuple hash
    REQ_GTPU  = 3'd1,         // G-PDU or End Marker, by key
    REQ_GTPC  = 3'd2,         // GTPv2-C with a header TEID
    REQ_GTPC0 = 3'd3          // GTPv2-C create session request, header TEID zero
  } request_kind_t;

  typedef enum logic [1:0] {
    FRAG_NONE  = 2'd0,
    FRAG_FIRST = 2'd1,
    FRAG_LATER = 2'd2
  } fragment_kind_t;

  localparam int MAX_FTEIDS = 4;

  typedef struct packed {
    logic [2:0]          lane;
    logic [3:0]          frame;         // lane buffer frame number
    request_kind_t       kind;
    key_t                key;           // header or user key
    logic [31:0]         flow_hash;     // five-tuple hash, or key hash for GTP
    logic [7:0]          message;       // GTP message type
    logic                accepted;      // cause IE present and accepted
    logic [2:0]          fteid_count;
    key_t [MAX_FTEIDS-1:0] fteid;       // fteid[0] is the sender F-TEID when present
    logic                has_sender;
    logic                has_imsi;
    logic [59:0]         imsi;          // TBCD digits as carried
    logic [3:0]          bearer;        // EPS bearer ID, see the formats chapter
    logic [23:0]         sequence_number;
    fragment_kind_t      fragment;
    logic [79:0]         fragment_id;   // source, destination, identification
  } engine_request_t;

  typedef enum logic [1:0] {
    DISP_DIRECT   = 2'd0,
    DISP_PENDING  = 2'd1,
    DISP_FALLBACK = 2'd2,
    DISP_DISCARD  = 2'd3
  } disposition_t;

  typedef struct packed {
    logic [2:0]   lane;
    logic [3:0]   frame;
    disposition_t disposition;
    logic [2:0]   analyzer;
    logic [15:0]  queue_number;
  } engine_response_t;

  // register bus, core clock; each unit answers on the next clock and holds
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
  } reg_request_t;

  // weights and virtual load cost
  function automatic logic [3:0] weight_cost(input logic [3:0] weight);
    case (weight)
      4'd1:    return 4'd12;
      4'd2:    return 4'd6;
      4'd3:    return 4'd4;
      4'd4:    return 4'd3;
      4'd6:    return 4'd2;
      4'd12:   return 4'd1;
      default: return 4'd0;
    endcase
  endfunction

  // pending region: log below, queue descriptors at the top
  localparam int          LOG_PAIRS        = 479232;
  localparam int          LOG_UNIT_WORDS   = 4;
  localparam logic [20:0] DESCRIPTOR_BASE  = 21'h1E_A000;
  localparam int          ACTIVE_QUEUES    = 64;

  // one word pair per pending queue
  typedef struct packed {
    logic [17:0] head;        // 4-word unit of the oldest record not yet released
    logic [17:0] tail;        // 4-word unit of the newest record
    logic [15:0] session;     // reserved session flow_hash[5:0] until bound
    logic [17:0] bucket;      // bucket holding the pending slot
  } queue_descriptor_t;

  // PDN connection and delete keys, 224.0.0.0/4
  localparam logic [31:0] CONNECTION_BASE  = 32'hE000_0000;
  localparam logic [31:0] DELETE_FLAG      = 32'h0100_0000;

  // limits of the specification
  localparam int FRAGMENT_ENTRIES      = 64;
  localparam int LANE_FRAMES           = 16;
  localparam int EGRESS_QUEUE_WORDS    = 3072;
  localparam int MAX_FRAME_WORDS       = 190;
  localparam int CONTROL_TOKEN_CLOCKS  = 600;
  localparam int CONTROL_TOKEN_DEPTH   = 64;
  localparam int HOLD_TIME_MIN         = 1000;
  localparam int LINK_FILTER_US        = 10;
  localparam int TIMEOUT_TICK_US       = 8;
  localparam int ALLOCATION_LAPS       = 7;

endpackage
