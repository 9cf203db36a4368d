# Burst-start mutant: the compare takes the wrong bit of the 6-bit add.
s/| fill_sum\[WRITE_BURST_LOG2\];/| fill_sum[WRITE_BURST_LOG2-1];/
