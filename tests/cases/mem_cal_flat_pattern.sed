# target: rtl/mem/rfe_hyperram_ctrl.v
# Calibration mutant: every calibration word is 0xA5A5, so a strobe a byte
# late passes.
s/cal_pattern = 16'h[0-9A-F]*;/cal_pattern = 16'hA5A5;/
