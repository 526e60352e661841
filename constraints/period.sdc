# Clock periods of the speed grade, in ps

# clk at 1.5 GHz and pclk at 100 MHz. The crossing and reset bounds and the
# flow's clock slew limit follow clk's period from here.
set core_period 667
set apb_period 10000
