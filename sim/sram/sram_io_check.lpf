# harness clocks a third above their rates, on the spare pins of banks 0 and 1
LOCATE COMP "sram_core_clk" SITE "A2";
LOCATE COMP "sram_forward_clk" SITE "A3";
LOCATE COMP "core_clk" SITE "A4";
IOBUF PORT "sram_core_clk" IO_TYPE=LVCMOS18;
IOBUF PORT "sram_forward_clk" IO_TYPE=LVCMOS18;
IOBUF PORT "core_clk" IO_TYPE=LVCMOS18;
FREQUENCY PORT "sram_core_clk" 177 MHZ;
FREQUENCY PORT "sram_forward_clk" 177 MHZ;
FREQUENCY PORT "core_clk" 120 MHZ;

# fold of the responses
LOCATE COMP "checksum" SITE "A13";
IOBUF PORT "checksum" IO_TYPE=LVCMOS18;
