# Burst-start mutant: levels of 32 to 63 are left to the carry of the add.
s/level_q\[CAPTURE_FIFO_LOG2:WRITE_BURST_LOG2\] != 0/level_q[CAPTURE_FIFO_LOG2:WRITE_BURST_LOG2+1] != 0/
