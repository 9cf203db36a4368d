# target: rtl/mem/rfe_capture.v
# Capture input mutant: the capture input takes the datapath reset alone, so
# a memory or register reset holds the capture FIFO full under a capture
# that runs on.
s/^      \.rst_dp        (write_reset_dp),$/      .rst_dp        (rst_dp),/
