package lane_pkg;

  // gtp header class of a parsed frame, or a later fragment
  typedef enum logic [1:0] {
    CLASS_NONE     = 2'd0,
    CLASS_GTPU     = 2'd1,
    CLASS_GTPC     = 2'd2,
    CLASS_FRAGMENT = 2'd3
  } frame_class_t;

  // flow hash string selection
  typedef enum logic [2:0] {
    HASH_NONE   = 3'd0,
    HASH_MAC    = 3'd1,
    HASH_IP     = 3'd2,
    HASH_KEY    = 3'd3,
    HASH_SENDER = 3'd4
  } hash_select_t;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] TPID_CUSTOMER  = 16'h8100;
  localparam logic [15:0] TPID_SERVICE   = 16'h88A8;
  localparam int          MAX_VLAN_TAGS  = 2;

  localparam logic [7:0] PROTOCOL_TCP  = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP  = 8'd17;
  localparam logic [7:0] PROTOCOL_SCTP = 8'd132;

  localparam int IPV4_HEADER_BYTES = 20;
  localparam int IPV6_HEADER_BYTES = 40;

  // ethernet crc, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

endpackage
