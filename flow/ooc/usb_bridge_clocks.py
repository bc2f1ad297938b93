ctx.addClock("clk", 133.33)
