# target: rtl/mem/rfe_hyperram_ctrl.v
# Calibration mutant: no passing tap still gives MEM_READY and no MEM_FAULT.
s/ready       <= ~cal_fault;/ready       <= 1'b1;/
s/fault       <= cal_fault;/fault       <= 1'b0;/
