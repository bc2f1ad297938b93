ctx.addClock("clk", 133.3)
