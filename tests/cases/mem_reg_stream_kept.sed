# target: rtl/mem/rfe_capture_control.v
# Capture mutant: neither START nor a CAP_READ_ADDR write stops a stream.
s/wire stream_stop  = (cfg_cap_start && start_ok) || cfg_cap_read_addr_write;/wire stream_stop  = 1'b0;/
