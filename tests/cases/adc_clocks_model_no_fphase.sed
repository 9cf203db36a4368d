# target: sim/ecp5/EHXPLLL.v
# Model mutant: FPHASE is ignored on CLKOS3, so clk_dp90 comes out one VCO
# period after clk_dp.
s/CLKOS3_FPHASE \/ 8\.0/0.0/
