package shell_crc_pkg;

  // ethernet fcs, reflected polynomial, one byte least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  // register value after a frame and its own fcs have been shifted in
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

endpackage
