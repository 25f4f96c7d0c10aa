`timescale 1ns / 1ps

// random traffic on both ports of one block RAM a width, checked against an
// array of words; +break makes the expectation ignore the byte enables
module tb_dp16kd;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  bit break_enables;
  initial break_enables = $test$plusargs("break");

  for (genvar g = 0; g < 6; g++) begin : unit
    localparam int WIDTH = g == 0 ? 1 : g == 1 ? 2 : g == 2 ? 4 : g == 3 ? 9 : g == 4 ? 18 : 36;
    localparam int SHIFT = g == 0 ? 0 : g == 1 ? 1 : g == 2 ? 2 : g == 3 ? 3 : g == 4 ? 4 : 5;
    localparam int DEPTH = 16384 >> SHIFT;
    localparam int LANES = WIDTH / 9;

    logic [13:0]      address_a, address_b;
    logic [17:0]      data_a, data_b, out_a, out_b;
    logic             write_a, write_b;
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
      .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(write_b), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
      .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]),
      .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]),
      .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
    );

    // 36 bits: port A writes through its byte enables, port B reads
    initial begin
      int               index_a, index_b;
      logic [3:0]       enable;
      logic [35:0]      word;
      logic [WIDTH-1:0] read_a, read_b;
      for (int i = 0; i < DEPTH; i++) expected[i] = '0;
      {write_a, write_b, address_a, address_b, data_a, data_b} = '0;
      for (int n = 0; n < 20000; n++) begin
        @(negedge clk);
        index_a = $urandom_range(DEPTH - 1);
        index_b = (index_a + 1 + $urandom_range(DEPTH - 2)) % DEPTH;
        enable  = 4'($urandom);
        word    = {4'($urandom), $urandom};
        write_a = 1'($urandom);
        write_b = WIDTH != 36 && 1'($urandom);
        address_a = 14'(index_a << SHIFT);
        address_b = 14'(index_b << SHIFT);
        if (WIDTH == 18) address_a[1:0] = enable[1:0];
        if (WIDTH == 36) address_a[3:0] = enable;
        if (WIDTH == 18) address_b[1:0] = 2'b11;
        data_a = word[17:0];
        data_b = WIDTH == 36 ? word[35:18] : 18'($urandom);
        @(posedge clk);
        #1;
        read_a = WIDTH'(out_a);
        read_b = WIDTH == 36 ? WIDTH'({out_b, out_a}) : WIDTH'(out_b);
        if (WIDTH != 36 && read_a !== expected[index_a]) begin
          errors++;
          if (errors <= 5) $display("width %0d port A word %0d: %h, expected %h", WIDTH, index_a, read_a, expected[index_a]);
        end
        if (read_b !== expected[index_b]) begin
          errors++;
          if (errors <= 5) $display("width %0d port B word %0d: %h, expected %h", WIDTH, index_b, read_b, expected[index_b]);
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
    if (errors != 0) $fatal(1, "FAIL: %0d reads differ", errors);
    $display("PASS: every width read back");
    $finish;
  end

endmodule
