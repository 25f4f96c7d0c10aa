# clock targets a third above the 133.33 MHz SRAM clock and 90 MHz core clock
ctx.addClock("sram_clk", 177)
ctx.addClock("sram_forward_clk", 177)
ctx.addClock("core_clk", 120)
