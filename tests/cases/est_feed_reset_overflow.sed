# target: rtl/dsp/rfe_est_feed.v
# Estimator feed mutant: the overflow flag is set by a write that the entry
# FIFO refuses while it is in its own reset.
s/      else if (entry_write && entry_full_running)$/      else if (entry_write \&\& entry_full)/
