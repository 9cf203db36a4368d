# target: rtl/mem/rfe_capture_control.v
# Capture mutant: a STOP while idle sets REFUSED.
s/if (cfg_cap_read && !read_ok)/if ((cfg_cap_read \&\& !read_ok) || (cfg_cap_stop \&\& !sts_cap_busy))/
