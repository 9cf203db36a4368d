# target: rtl/mem/rfe_hyperram_ctrl.v
# Calibration mutant: read-back words are never compared, so every tap
# passes and a stuck DQ bit leaves the memory ready.
s/if (cal_check && cal_word != cal_expected)/if (1'b0)/
