# target: rtl/mem/rfe_hyperram_ctrl.v
# Calibration mutant: the tap is set to the first passing tap, not the centre.
s/cal_tap   <= tap_sum\[7:1\];/cal_tap   <= cal_first;/
s/tap_moves <= tap_sum\[7:1\];/tap_moves <= cal_first;/
