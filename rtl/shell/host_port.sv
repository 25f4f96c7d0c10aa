module host_port #(
  parameter int ANALYZERS  = 4,
  parameter int READ_WORDS = 1
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,

  output npb_pkg::reg_request_t         reg_request,
  input  logic [READ_WORDS-1:0][31:0]   reg_rdata,
  input  logic [31:0]                   status_in,
  input  logic [3:0]                    irq_events,
  output logic                          host_irq_n,
  output logic [3:0]                    irq_status,
  output logic [15:0]                   domain_reset_request
);

  import npb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4E50_4231;
  localparam logic [7:0]  REVISION = 8'd1;
  localparam logic [31:0] VARIANT_VALUE = {16'd0, REVISION, 4'(ANALYZERS), 4'(PORTS - ANALYZERS)};

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] VARIANT_ADDRESS    = 16'h0001;
  localparam logic [15:0] RESET_ADDRESS      = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0004;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0009;

  // spi shift logic, cleared while chip select is high
  logic [54:0] shift_in;
  logic [6:0]  bit_count;
  logic        frame_read;
  logic [31:0] out_shift;

  // Word handed to the core domain, and its toggle. Neither is cleared by
  // chip select: the word must stay stable until the core has taken it.
  // The toggle starts at zero from configuration.
  logic [48:0] word;
  /* verilator lint_off PROCASSINIT */
  logic        word_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      shift_in   <= '0;
      bit_count  <= '0;
      frame_read <= 1'b0;
    end else begin
      shift_in <= {shift_in[53:0], spi_mosi};
      if (bit_count != 7'd64)
        bit_count <= bit_count + 7'd1;
      if (bit_count == 7'd23)
        frame_read <= shift_in[22];
    end
  end

  // A read is started after its address so that the data are ready by the
  // first data bit. A write is passed on only with its 64th bit.
  always_ff @(posedge spi_sclk) begin
    if (bit_count == 7'd23 && shift_in[22]) begin
      word        <= {1'b0, shift_in[14:0], spi_mosi, 32'd0};
      word_toggle <= !word_toggle;
    end else if (!frame_read && bit_count == 7'd63) begin
      word        <= {1'b1, shift_in[54:39], shift_in[30:0], spi_mosi};
      word_toggle <= !word_toggle;
    end
  end

  // read data leave on the falling edge, first bit after the turnaround
  logic [31:0] read_data;

  always_ff @(negedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n)
      out_shift <= '0;
    else if (bit_count == 7'd32 && frame_read)
      out_shift <= read_data;
    else
      out_shift <= {out_shift[30:0], 1'b0};
  end

  assign spi_miso = out_shift[31];

  // word crossing into the core domain
  // The reference is reloaded from the synchronized toggle throughout a
  // core reset, so neither the first word after board reset nor a word
  // seen before a core reset is executed when the reset ends.
  logic [1:0] toggle_sync;
  logic       toggle_seen;
  logic       word_arrived;

  always_ff @(posedge core_clk) begin
    toggle_sync <= {toggle_sync[0], word_toggle};
    if (core_reset)
      toggle_seen <= toggle_sync[1];
    else if (word_arrived)
      toggle_seen <= !toggle_seen;
  end

  assign word_arrived = !core_reset && toggle_sync[1] != toggle_seen;

  // register bus request
  // A unit loads its read data on the clock of the request and its region
  // register on the next, so the words are taken on the third clock after it.
  logic [2:0]  read_wait;
  logic [31:0] own_rdata, own_read_data, gathered;

  always_comb begin
    gathered = own_read_data;
    for (int region = 0; region < READ_WORDS; region++)
      gathered |= reg_rdata[region];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_request <= '0;
      read_wait   <= '0;
      read_data   <= '0;
    end else begin
      reg_request.valid <= word_arrived;
      if (word_arrived) begin
        reg_request.write   <= word[48];
        reg_request.address <= word[47:32];
        reg_request.wdata   <= word[31:0];
      end
      read_wait <= {read_wait[1:0], word_arrived && !word[48]};
      if (read_wait[2])
        read_data <= gathered;
    end
  end

  // own registers
  logic [15:0] reset_hold;
  logic        core_soft_reset;
  logic [3:0]  irq_enable;
  logic        own_write, own_read;

  assign own_write = reg_request.valid && reg_request.write;
  assign own_read  = reg_request.valid && !reg_request.write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reset_hold      <= '0;
      core_soft_reset <= 1'b0;
      irq_status      <= '0;
      irq_enable      <= '0;
      own_rdata       <= '0;
      host_irq_n      <= 1'b1;
    end else begin
      core_soft_reset <= own_write && reg_request.address == RESET_ADDRESS && reg_request.wdata[0];
      if (own_write && reg_request.address == RESET_ADDRESS)
        reset_hold <= {reg_request.wdata[15:1], 1'b0};
      if (own_write && reg_request.address == IRQ_ENABLE_ADDRESS)
        irq_enable <= reg_request.wdata[3:0];
      if (own_write && reg_request.address == IRQ_STATUS_ADDRESS)
        irq_status <= (irq_status & ~reg_request.wdata[3:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      host_irq_n <= (irq_status & irq_enable) == 4'd0;

      if (reg_request.valid) begin
        own_rdata <= '0;
        if (own_read)
          case (reg_request.address)
            ID_ADDRESS:         own_rdata <= ID_VALUE;
            VARIANT_ADDRESS:    own_rdata <= VARIANT_VALUE;
            RESET_ADDRESS:      own_rdata <= {16'd0, reset_hold};
            STATUS_ADDRESS:     own_rdata <= status_in;
            IRQ_STATUS_ADDRESS: own_rdata <= {28'd0, irq_status};
            IRQ_ENABLE_ADDRESS: own_rdata <= {28'd0, irq_enable};
            default:            own_rdata <= '0;
          endcase
      end
    end
  end

  // own read data, one clock behind like every region
  always_ff @(posedge core_clk)
    own_read_data <= own_rdata;

  assign domain_reset_request = {reset_hold[15:1], core_soft_reset};

endmodule
