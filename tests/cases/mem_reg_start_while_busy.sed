# target: rtl/mem/rfe_capture_control.v
# Capture mutant: a START while BUSY is taken.
s/wire start_ok = ~sts_cap_busy & ~write_path_reset & mem_ready;/wire start_ok = ~write_path_reset \& mem_ready;/
