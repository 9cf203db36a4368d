# target: rtl/mem/rfe_capture_control.v
# Capture mutant: a START during a reset of the write path is taken.
s/wire start_ok = ~sts_cap_busy & ~write_path_reset & mem_ready;/wire start_ok = ~sts_cap_busy \& mem_ready;/
