// Placement harness for the SRAM controller's I/O registers. The clients
// are replaced by a pseudo-random generator and the responses are folded
// into one pin, so the controller can be placed on the SRAM pins of the
// project pin plan. Its clocks and the fold use the four spare pins of
// banks 0 and 1.
module sram_io_check (
  input  logic        core_clk,
  input  logic        sram_core_clk,
  input  logic        sram_forward_clk,
  output logic        checksum,

  output logic        sram_clk,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic [3:0]  sram_bw_n
);

  import npb_pkg::*;

  localparam int CLIENTS = 3;

  // power-on resets
  logic [3:0] core_count = '0;
  logic [3:0] sram_count = '0;
  logic       core_reset, sram_reset;

  always_ff @(posedge core_clk)
    if (core_reset) core_count <= core_count + 4'd1;
  always_ff @(posedge sram_core_clk)
    if (sram_reset) sram_count <= sram_count + 4'd1;

  assign core_reset = core_count != 4'hF;
  assign sram_reset = sram_count != 4'hF;

  // request generator
  logic [31:0] lfsr;

  always_ff @(posedge core_clk)
    if (core_reset)
      lfsr <= 32'h1;
    else
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

  sram_req_t [CLIENTS-1:0] request;
  logic [CLIENTS-1:0]      request_valid, request_ready;
  sram_rsp_t [CLIENTS-1:0] response;
  logic [CLIENTS-1:0]      response_valid;
  logic                    restart, parity_event;
  reg_request_t            reg_request;
  logic [31:0]             reg_rdata;

  for (genvar c = 0; c < CLIENTS; c++) begin : client
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        request_valid[c] <= 1'b0;
      end else if (!request_valid[c] || request_ready[c]) begin
        request_valid[c]      <= lfsr[c];
        request[c].write      <= lfsr[c + 4];
        request[c].pair       <= {lfsr[19:0]} ^ 20'(c);
        request[c].wdata      <= {lfsr[5:0], lfsr, lfsr};
        request[c].tag        <= lfsr[29:24];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    reg_request.valid   <= lfsr[7];
    reg_request.write   <= 1'b0;
    reg_request.address <= {12'd0, lfsr[11:8]};
    reg_request.wdata   <= '0;
  end

  sram_controller #(.CLIENTS(CLIENTS)) controller (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .sram_clk        (sram_core_clk),
    .sram_forward_clk(sram_forward_clk),
    .sram_reset      (sram_reset),
    .request         (request),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .response        (response),
    .response_valid  (response_valid),
    .restart         (restart),
    .reg_request     (reg_request),
    .reg_rdata       (reg_rdata),
    .parity_event    (parity_event),
    .pad_clk         (sram_clk),
    .pad_address     (sram_address),
    .pad_dq          (sram_dq),
    .pad_ce_n        (sram_ce_n),
    .pad_we_n        (sram_we_n),
    .pad_adv_ld      (sram_adv_ld),
    .pad_oe_n        (sram_oe_n),
    .pad_cen_n       (sram_cen_n),
    .pad_zz          (sram_zz),
    .pad_bw_n        (sram_bw_n)
  );

  // response fold
  always_ff @(posedge core_clk) begin
    logic fold;
    fold = ^reg_rdata ^ restart ^ parity_event;
    for (int c = 0; c < CLIENTS; c++)
      fold = fold ^ (response_valid[c] & ^response[c]);
    checksum <= fold;
  end

endmodule
