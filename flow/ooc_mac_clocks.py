# nextpnr-ecp5 --pre-pack script for the mac alone: each clock a third above its own frequency
ctx.addClock("rx_clk", 166)
ctx.addClock("tx_clk", 166)
ctx.addClock("core_clk", 120)
