# target: rtl/dsp/rfe_est_feed.v
# Planted fault: restart_limit one short of restart_index + 17, so the swap at the restart sample loses bank_state bit 12.
s/restart_limit <= s2_index + 29'd19;/restart_limit <= s2_index + 29'd18;/
