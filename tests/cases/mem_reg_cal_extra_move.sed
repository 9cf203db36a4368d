# target: rtl/mem/rfe_hyperram_ctrl.v
# Calibration mutant: one MOVE pulse too many after the final load, so the
# DELAYF holds the tap above the one reported in MEM_CAL.
s/tap_moves <= tap_sum\[7:1\];/tap_moves <= tap_sum[7:1] + 7'd1;/
