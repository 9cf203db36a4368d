# target: rtl/io/rfe_clocks.v
# Clock mutant: CLKOS3 without its fine phase step lags clk_dp by one VCO
# period (1.36 ns) instead of 1.5.
s/\.CLKOS3_FPHASE    (4)/.CLKOS3_FPHASE    (0)/
