# clock targets out of context: clk_proc as every clk_proc unit, the 125 MHz clocks a third above
ctx.addClock("clk_proc", 160)
ctx.addClock("clk_eth", 166.7)
ctx.addClock("clk_eth90", 166.7)
ctx.addClock("rgmii_rxc", 166.7)
