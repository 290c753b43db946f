# clock targets out of context: clk_proc as every clk_proc unit, clk_eth a third above 125 MHz
ctx.addClock("clk", 160)
ctx.addClock("clk_eth", 166.7)
