# target: rtl/mem/rfe_hyperram_ctrl.v
# Calibration mutant: the compare ignores DQ bit 0 of both bytes.
s/if (cal_check && cal_word != cal_expected)/if (cal_check \&\& (cal_word | 16'h0101) != (cal_expected | 16'h0101))/
