`timescale 1ns / 1ps

// Every width is modelled with the output registers bypassed. At 36 bits port
// A writes and port B reads, the upper half on the B data pins. Initial
// contents are taken for widths of 9 bits and more only.
// A read of a byte that the other port writes at the same clock edge is
// undefined in the device, and synthesis adds its own bypass where the RTL
// needs a defined value. Such a read gives the inverse of the old word here,
// so that a design that relies on it fails in simulation.
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter     REGMODE_A = "NOREG",
  parameter     REGMODE_B = "NOREG",
  parameter     RESETMODE = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A = "0b000",
  parameter     CSDECODE_B = "0b000",
  parameter     WRITEMODE_A = "NORMAL",
  parameter     WRITEMODE_B = "NORMAL",
  parameter     CLKAMUX = "CLKA",
  parameter     CLKBMUX = "CLKB",
  parameter     GSR = "ENABLED",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
                          INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
                          INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
                          INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
                          INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
                          INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
                          INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
                          INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
                          INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
                          INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
                          INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
                          INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
                          INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
                          INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
                          INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
                          INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 2,048 nine-bit bytes. An 18-bit word w holds bytes 2w (low) and 2w+1, and
  // words of 1, 2 or 4 bits fill the eight data bits of each byte in turn.
  logic [8:0] memory [2048];

  localparam logic [64*320-1:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  function automatic bit width_known(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // each INITVAL holds sixteen 18-bit words, one in every 20 bits
  initial begin
    for (int word = 0; word < 1024; word++) begin
      memory[2 * word]     = INITIAL[20 * word +: 9];
      memory[2 * word + 1] = INITIAL[20 * word + 9 +: 9];
    end
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B))
      $fatal(1, "DP16KD model: widths %0d and %0d are not block RAM widths", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD model: 36 bits need both ports at 36");
    if ((DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9) && INITIAL != '0)
      $fatal(1, "DP16KD model: initial contents below 9 bits are not modelled");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
  end

  function automatic logic [2:0] chip_select(input logic [39:0] decode);
    for (int i = 0; i < 3; i++) chip_select[i] = decode[8 * i +: 8] == "1";
  endfunction

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire        select_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  // first bit of a narrow word in the data bits, first byte of a wide one
  function automatic int first_bit(input int width, input logic [13:0] address);
    return int'(address) / width * width;
  endfunction

  function automatic int first_byte(input int width, input logic [13:0] address);
    case (width)
      9:       return int'(address[13:3]);
      18:      return 2 * int'(address[13:4]);
      default: return 4 * int'(address[13:5]);
    endcase
  endfunction

  // byte enables of a write; narrow and 9-bit words have none
  function automatic logic [3:0] enables(input int width, input logic [13:0] address);
    case (width)
      18:      return {2'b00, address[1:0]};
      36:      return address[3:0];
      default: return 4'b0001;
    endcase
  endfunction

  function automatic logic [35:0] word_at(input int width, input logic [13:0] address);
    logic [35:0] word;
    int          bit_index;
    word = '0;
    if (width < 9) begin
      for (int i = 0; i < width; i++) begin
        bit_index = first_bit(width, address) + i;
        word[i] = memory[bit_index / 8][bit_index % 8];
      end
    end else begin
      for (int k = 0; k < width / 9; k++) word[9 * k +: 9] = memory[first_byte(width, address) + k];
    end
    return word;
  endfunction

  // bytes touched by an access: the first byte and a mask of up to four
  function automatic int access_base(input int width, input logic [13:0] address);
    return width < 9 ? first_bit(width, address) / 8 : first_byte(width, address);
  endfunction

  function automatic logic [3:0] access_mask(input int width);
    case (width)
      18:      return 4'b0011;
      36:      return 4'b1111;
      default: return 4'b0001;
    endcase
  endfunction

  function automatic bit overlap(input int write_base, input logic [3:0] write_mask, input int read_base,
                                 input logic [3:0] read_mask);
    for (int w = 0; w < 4; w++)
      for (int r = 0; r < 4; r++)
        if (write_mask[w] && read_mask[r] && write_base + w == read_base + r) return 1'b1;
    return 1'b0;
  endfunction

  // cleared at configuration
  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;
  logic [17:0] wide_low = '0;

  // last write and last output load of each port, each kept by its own port
  realtime     write_time_a = -1.0, write_time_b = -1.0;
  realtime     read_time_a = -1.0, read_time_b = -1.0;
  int          write_base_a, write_base_b, read_base_a, read_base_b;
  logic [3:0]  write_mask_a, write_mask_b, read_mask_a, read_mask_b;
  bit          collided_a = 1'b0, collided_b = 1'b0;
  realtime     spoiled_a = -2.0, spoiled_b = -2.0;

  // 36 bits: A writes {DIB, DIA} and B reads into {DOB, DOA}
  wire [35:0] write_a = DATA_WIDTH_A == 36 ? {data_b, data_a} : {18'd0, data_a};

  always @(posedge clock_a or posedge RSTA) begin
    logic [35:0] old_word;
    logic [3:0]  enable;
    int          base;
    bit          loaded;
    old_word = word_at(DATA_WIDTH_A, address_a);
    enable   = enables(DATA_WIDTH_A, address_a);
    base     = DATA_WIDTH_A < 9 ? first_bit(DATA_WIDTH_A, address_a) : first_byte(DATA_WIDTH_A, address_a);
    loaded   = 1'b0;
    if (RSTA && RESETMODE == "ASYNC") begin
      out_a <= '0;
      collided_a  = 1'b0;
      read_time_a = -1.0;
    end else if (CEA && select_a) begin
      if (RSTA) begin
        out_a <= '0;
        collided_a  = 1'b0;
        read_time_a = -1.0;
      end else if (WEA) begin
        if (DATA_WIDTH_A != 36 && WRITEMODE_A == "WRITETHROUGH") begin
          out_a <= write_a[17:0];
          collided_a  = 1'b0;
          read_time_a = -1.0;
        end else if (DATA_WIDTH_A != 36 && WRITEMODE_A == "READBEFOREWRITE") begin
          out_a <= old_word[17:0];
          loaded = 1'b1;
        end
        if (DATA_WIDTH_A < 9) begin
          for (int i = 0; i < DATA_WIDTH_A; i++)
            memory[(base + i) / 8][(base + i) % 8] <= write_a[i];
        end else begin
          for (int k = 0; k < DATA_WIDTH_A / 9; k++)
            if (enable[k]) memory[base + k] <= write_a[9 * k +: 9];
        end
        write_time_a = $realtime;
        write_base_a = access_base(DATA_WIDTH_A, address_a);
        write_mask_a = DATA_WIDTH_A < 18 ? 4'b0001 : enable & access_mask(DATA_WIDTH_A);
        if (read_time_b == $realtime && overlap(write_base_a, write_mask_a, read_base_b, read_mask_b))
          spoiled_b = read_time_b;
      end else if (DATA_WIDTH_A != 36) begin
        out_a <= old_word[17:0];
        loaded = 1'b1;
      end
    end
    if (loaded) begin
      read_time_a = $realtime;
      read_base_a = access_base(DATA_WIDTH_A, address_a);
      read_mask_a = access_mask(DATA_WIDTH_A);
      collided_a  = write_time_b == $realtime && overlap(write_base_b, write_mask_b, read_base_a, read_mask_a);
    end
  end

  always @(posedge clock_b or posedge RSTB) begin
    logic [35:0] old_word;
    logic [3:0]  enable;
    int          base;
    bit          loaded;
    old_word = word_at(DATA_WIDTH_B, address_b);
    enable   = enables(DATA_WIDTH_B, address_b);
    base     = DATA_WIDTH_B < 9 ? first_bit(DATA_WIDTH_B, address_b) : first_byte(DATA_WIDTH_B, address_b);
    loaded   = 1'b0;
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b    <= '0;
      wide_low <= '0;
      collided_b  = 1'b0;
      read_time_b = -1.0;
    end else if (CEB && select_b) begin
      if (RSTB) begin
        out_b    <= '0;
        wide_low <= '0;
        collided_b  = 1'b0;
        read_time_b = -1.0;
      end else if (DATA_WIDTH_B == 36) begin
        out_b    <= old_word[35:18];
        wide_low <= old_word[17:0];
        loaded = 1'b1;
      end else if (WEB) begin
        if (WRITEMODE_B == "WRITETHROUGH") begin
          out_b <= data_b;
          collided_b  = 1'b0;
          read_time_b = -1.0;
        end else if (WRITEMODE_B == "READBEFOREWRITE") begin
          out_b <= old_word[17:0];
          loaded = 1'b1;
        end
        if (DATA_WIDTH_B < 9) begin
          for (int i = 0; i < DATA_WIDTH_B; i++)
            memory[(base + i) / 8][(base + i) % 8] <= data_b[i];
        end else begin
          for (int k = 0; k < DATA_WIDTH_B / 9; k++)
            if (enable[k]) memory[base + k] <= data_b[9 * k +: 9];
        end
        write_time_b = $realtime;
        write_base_b = access_base(DATA_WIDTH_B, address_b);
        write_mask_b = DATA_WIDTH_B < 18 ? 4'b0001 : enable & access_mask(DATA_WIDTH_B);
        if (read_time_a == $realtime && overlap(write_base_b, write_mask_b, read_base_a, read_mask_a))
          spoiled_a = read_time_a;
      end else begin
        out_b <= old_word[17:0];
        loaded = 1'b1;
      end
    end
    if (loaded) begin
      read_time_b = $realtime;
      read_base_b = access_base(DATA_WIDTH_B, address_b);
      read_mask_b = access_mask(DATA_WIDTH_B);
      collided_b  = write_time_a == $realtime && overlap(write_base_a, write_mask_a, read_base_b, read_mask_b);
    end
  end

  // a collision seen by either port spoils the output until the next load
  wire        undefined_a = collided_a || spoiled_a == read_time_a;
  wire        undefined_b = collided_b || spoiled_b == read_time_b;
  wire [17:0] pins_a = DATA_WIDTH_B == 36 ? (undefined_b ? ~wide_low : wide_low) : (undefined_a ? ~out_a : out_a);
  wire [17:0] pins_b = undefined_b ? ~out_b : out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule
