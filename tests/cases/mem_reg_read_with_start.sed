# target: rtl/reg/rfe_regs.v
# Register mutant: READ is taken together with START or STOP.
s/cfg_cap_read      <= bus_wdata\[10\] & ~bus_wdata\[9\] & ~bus_wdata\[8\];/cfg_cap_read      <= bus_wdata[10];/
