ctx.addClock("clk", 33.3)
