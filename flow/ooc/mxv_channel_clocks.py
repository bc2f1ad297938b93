ctx.addClock("clk_sdram", 167)
ctx.addClock("clk_engine", 120)
