package gtp_pkg;

  // UDP ports, TS 29.281 clause 4.4.2.3 and TS 29.274 clause 4.2
  localparam logic [15:0] UDP_PORT_GTPU = 16'd2152;
  localparam logic [15:0] UDP_PORT_GTPC = 16'd2123;

  // GTP-U message types, TS 29.281 clause 6.1, table 6.1-1
  localparam logic [7:0] GTPU_ECHO_REQUEST      = 8'd1;
  localparam logic [7:0] GTPU_ECHO_RESPONSE     = 8'd2;
  localparam logic [7:0] GTPU_ERROR_INDICATION  = 8'd26;
  localparam logic [7:0] GTPU_END_MARKER        = 8'd254;
  localparam logic [7:0] GTPU_G_PDU             = 8'd255;

  // GTP-U header, TS 29.281 clause 5.1
  localparam logic [2:0] GTPU_VERSION           = 3'd1;
  localparam int         GTPU_HEADER_BYTES      = 8;
  localparam int         GTPU_OPTIONAL_BYTES    = 4;   // present when E, S or PN is set

  // GTPv2-C header, TS 29.274 clause 5.1 and 5.5
  localparam logic [2:0] GTPC_VERSION           = 3'd2;
  localparam int         GTPC_HEADER_BYTES_T    = 12;  // with TEID
  localparam int         GTPC_HEADER_BYTES      = 8;   // without TEID

  // GTPv2-C message types, TS 29.274 clause 6.1, table 6.1-1
  localparam logic [7:0] GTPC_ECHO_REQUEST               = 8'd1;
  localparam logic [7:0] GTPC_ECHO_RESPONSE              = 8'd2;
  localparam logic [7:0] GTPC_CREATE_SESSION_REQUEST     = 8'd32;
  localparam logic [7:0] GTPC_CREATE_SESSION_RESPONSE    = 8'd33;
  localparam logic [7:0] GTPC_MODIFY_BEARER_REQUEST      = 8'd34;
  localparam logic [7:0] GTPC_MODIFY_BEARER_RESPONSE     = 8'd35;
  localparam logic [7:0] GTPC_DELETE_SESSION_REQUEST     = 8'd36;
  localparam logic [7:0] GTPC_DELETE_SESSION_RESPONSE    = 8'd37;
  localparam logic [7:0] GTPC_CREATE_BEARER_REQUEST      = 8'd95;
  localparam logic [7:0] GTPC_CREATE_BEARER_RESPONSE     = 8'd96;
  localparam logic [7:0] GTPC_UPDATE_BEARER_REQUEST      = 8'd97;
  localparam logic [7:0] GTPC_UPDATE_BEARER_RESPONSE     = 8'd98;
  localparam logic [7:0] GTPC_DELETE_BEARER_REQUEST      = 8'd99;
  localparam logic [7:0] GTPC_DELETE_BEARER_RESPONSE     = 8'd100;
  localparam logic [7:0] GTPC_RELEASE_ACCESS_BEARERS_REQ = 8'd170;
  localparam logic [7:0] GTPC_RELEASE_ACCESS_BEARERS_RSP = 8'd171;
  localparam logic [7:0] GTPC_DOWNLINK_DATA_NOTIFICATION = 8'd176;
  localparam logic [7:0] GTPC_DOWNLINK_DATA_NOTIF_ACK    = 8'd177;
  localparam logic [7:0] GTPC_MODIFY_ACCESS_BEARERS_REQ  = 8'd211;
  localparam logic [7:0] GTPC_MODIFY_ACCESS_BEARERS_RSP  = 8'd212;

  // information element types, TS 29.274 clause 8.1, table 8.1-1
  localparam logic [7:0] IE_IMSI            = 8'd1;
  localparam logic [7:0] IE_CAUSE           = 8'd2;
  localparam logic [7:0] IE_EBI             = 8'd73;
  localparam logic [7:0] IE_FTEID           = 8'd87;
  localparam logic [7:0] IE_BEARER_CONTEXT  = 8'd93;

  // element header, TS 29.274 clause 8.2.1: type, length, spare and instance
  localparam int IE_HEADER_BYTES = 4;

  // cause values accepted in a response, TS 29.274 clause 8.4, table 8.4-1
  localparam logic [7:0] CAUSE_ACCEPTED_FIRST = 8'd16;
  localparam logic [7:0] CAUSE_ACCEPTED_LAST  = 8'd63;

  // F-TEID, TS 29.274 clause 8.22: flags octet, TEID, then IPv4 and IPv6
  localparam int FTEID_FLAG_V4       = 7;
  localparam int FTEID_FLAG_V6       = 6;
  localparam int FTEID_TEID_OFFSET   = 1;
  localparam int FTEID_ADDR_OFFSET   = 5;

  // IMSI, TS 29.274 clause 8.3: TBCD digits, at most 8 octets
  localparam int IMSI_MAX_BYTES = 8;

  // EBI, TS 29.274 clause 8.8: low four bits of the first octet
  localparam int EBI_BYTES = 1;

endpackage
