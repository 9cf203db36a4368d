# target: rtl/reg/rfe_regs.v
# Register mutant: START is taken together with STOP.
s/cfg_cap_start     <= bus_wdata\[8\] & ~bus_wdata\[9\];/cfg_cap_start     <= bus_wdata[8];/
