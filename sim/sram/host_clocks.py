# core clock a third above 90 MHz, the SPI clock at its fastest rate
ctx.addClock("core_clk", 120)
ctx.addClock("spi_sclk", 25)
