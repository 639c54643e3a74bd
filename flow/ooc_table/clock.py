# 125 MHz, a third above the 93.75 MHz core clock
ctx.addClock("clk", 125)
