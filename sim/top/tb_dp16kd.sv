`timescale 1ns / 1ps

// random traffic on both ports of one block RAM a width, checked against an
// array of words, and random products of the multiplier. +break_enables
// makes the expectation ignore the byte enables, +break_collisions makes it
// take the old word on a read that meets a write, and +break_signs makes it
// take every operand as unsigned.
module tb_dp16kd;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int collisions [6];
  int held [6];
  bit break_enables;
  bit break_collisions;
  bit break_signs;
  initial begin
    break_enables    = $test$plusargs("break_enables");
    break_collisions = $test$plusargs("break_collisions");
    break_signs      = $test$plusargs("break_signs");
  end

  // multiplier without registers
  logic [17:0] factor_a, factor_b;
  logic        signed_a, signed_b;
  logic [35:0] product;
  int          signed_products = 0;

  MULT18X18D multiplier (
    .A17(factor_a[17]), .A16(factor_a[16]), .A15(factor_a[15]), .A14(factor_a[14]), .A13(factor_a[13]),
    .A12(factor_a[12]), .A11(factor_a[11]), .A10(factor_a[10]), .A9(factor_a[9]), .A8(factor_a[8]),
    .A7(factor_a[7]), .A6(factor_a[6]), .A5(factor_a[5]), .A4(factor_a[4]), .A3(factor_a[3]),
    .A2(factor_a[2]), .A1(factor_a[1]), .A0(factor_a[0]),
    .B17(factor_b[17]), .B16(factor_b[16]), .B15(factor_b[15]), .B14(factor_b[14]), .B13(factor_b[13]),
    .B12(factor_b[12]), .B11(factor_b[11]), .B10(factor_b[10]), .B9(factor_b[9]), .B8(factor_b[8]),
    .B7(factor_b[7]), .B6(factor_b[6]), .B5(factor_b[5]), .B4(factor_b[4]), .B3(factor_b[3]),
    .B2(factor_b[2]), .B1(factor_b[1]), .B0(factor_b[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]), .P31(product[31]),
    .P30(product[30]), .P29(product[29]), .P28(product[28]), .P27(product[27]), .P26(product[26]),
    .P25(product[25]), .P24(product[24]), .P23(product[23]), .P22(product[22]), .P21(product[21]),
    .P20(product[20]), .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
    .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]), .P11(product[11]),
    .P10(product[10]), .P9(product[9]), .P8(product[8]), .P7(product[7]), .P6(product[6]),
    .P5(product[5]), .P4(product[4]), .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0])
  );

  initial begin
    logic signed [35:0] wide_a, wide_b;
    logic        [35:0] wanted;
    for (int n = 0; n < 5000; n++) begin
      factor_a = 18'($urandom);
      factor_b = 18'($urandom);
      {signed_a, signed_b} = 2'($urandom);
      #1;
      wide_a = signed_a && !break_signs ? 36'(signed'(factor_a)) : 36'(factor_a);
      wide_b = signed_b && !break_signs ? 36'(signed'(factor_b)) : 36'(factor_b);
      wanted = 36'(wide_a * wide_b);
      if ((signed_a && factor_a[17]) || (signed_b && factor_b[17])) signed_products++;
      if (product !== wanted) begin
        errors++;
        if (errors <= 5) $display("product of %h and %h (signed %b%b): %h, expected %h", factor_a, factor_b,
                                  signed_a, signed_b, product, wanted);
      end
    end
  end

  for (genvar g = 0; g < 6; g++) begin : unit
    localparam int WIDTH = g == 0 ? 1 : g == 1 ? 2 : g == 2 ? 4 : g == 3 ? 9 : g == 4 ? 18 : 36;
    localparam int SHIFT = g == 0 ? 0 : g == 1 ? 1 : g == 2 ? 2 : g == 3 ? 3 : g == 4 ? 4 : 5;
    localparam int DEPTH = 16384 >> SHIFT;
    localparam int LANES = WIDTH / 9;

    logic [13:0]      address_a, address_b;
    logic [17:0]      data_a, data_b, out_a, out_b;
    logic             write_a, write_b, enable_b;
    logic [WIDTH-1:0] expected [DEPTH];

    DP16KD #(
      .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .RESETMODE("ASYNC"),
      .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")
    ) ram (
      .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
      .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
      .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
      .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
      .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
      .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
      .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
      .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]),
      .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]),
      .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
      .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
      .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]),
      .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]),
      .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
      .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
      .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
      .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
      .CEB(enable_b), .OCEB(1'b1), .CLKB(clk), .WEB(write_b), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
      .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
      .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
      .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
    );

    // 36 bits: port A writes through its byte enables, port B reads. One
    // cycle in eight reads the word that port A addresses, and port B is
    // disabled in one cycle in four.
    function automatic int byte_of(input int index);
      return LANES == 0 ? index * WIDTH / 8 : index;
    endfunction

    initial begin
      int               index_a, index_b;
      logic [3:0]       enable;
      logic [35:0]      word;
      logic [WIDTH-1:0] wanted_a, wanted_b, last_b;
      logic [WIDTH-1:0] read_a, read_b;
      bit               same, hit_a, hit_b;
      for (int i = 0; i < DEPTH; i++) expected[i] = '0;
      {write_a, write_b, address_a, address_b, data_a, data_b} = '0;
      enable_b = 1'b1;
      last_b = '0;
      for (int n = 0; n < 20000; n++) begin
        @(negedge clk);
        index_a = $urandom_range(DEPTH - 1);
        index_b = $urandom_range(7) == 0 ? index_a : (index_a + 1 + $urandom_range(DEPTH - 2)) % DEPTH;
        same    = byte_of(index_a) == byte_of(index_b);
        enable  = 4'($urandom);
        word    = {4'($urandom), $urandom};
        enable_b = $urandom_range(3) != 0;
        write_a = 1'($urandom);
        write_b = WIDTH != 36 && enable_b && index_a != index_b && 1'($urandom);
        address_a = 14'(index_a << SHIFT);
        address_b = 14'(index_b << SHIFT);
        if (WIDTH == 18) address_a[1:0] = enable[1:0];
        if (WIDTH == 36) address_a[3:0] = enable;
        if (WIDTH == 18) address_b[1:0] = 2'b11;
        data_a = word[17:0];
        data_b = WIDTH == 36 ? word[35:18] : 18'($urandom);

        // a write of any byte of the word read makes the read undefined
        hit_a = write_b && same;
        hit_b = enable_b && write_a && same &&
                (WIDTH == 18 ? enable[1:0] != '0 : WIDTH == 36 ? enable != '0 : 1'b1);
        if (hit_b) collisions[g]++;
        if (!enable_b) held[g]++;
        wanted_a = hit_a && !break_collisions ? ~expected[index_a] : expected[index_a];
        wanted_b = !enable_b ? last_b : hit_b && !break_collisions ? ~expected[index_b] : expected[index_b];
        last_b = wanted_b;

        @(posedge clk);
        #1;
        read_a = WIDTH'(out_a);
        read_b = WIDTH == 36 ? WIDTH'({out_b, out_a}) : WIDTH'(out_b);
        if (WIDTH != 36 && read_a !== wanted_a) begin
          errors++;
          if (errors <= 5) $display("width %0d port A word %0d: %h, expected %h", WIDTH, index_a, read_a, wanted_a);
        end
        if (read_b !== wanted_b) begin
          errors++;
          if (errors <= 5) $display("width %0d port B word %0d: %h, expected %h", WIDTH, index_b, read_b, wanted_b);
        end
        if (write_a) begin
          for (int k = 0; k < WIDTH; k++)
            if (LANES < 2 || enable[k / 9] || break_enables) expected[index_a][k] = word[k];
        end
        if (write_b) expected[index_b] = WIDTH'(data_b);
      end
    end
  end

  initial begin
    #250000;
    foreach (collisions[g]) begin
      $display("width index %0d: %0d reads met a write, %0d cycles with port B disabled", g, collisions[g], held[g]);
      if (collisions[g] == 0 || held[g] == 0) errors++;
    end
    $display("5000 products, %0d with a negative operand", signed_products);
    if (errors != 0) $fatal(1, "FAIL: %0d reads or products differ", errors);
    $display("PASS: every width read back and every product right");
    $finish;
  end

endmodule
