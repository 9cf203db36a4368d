# target: rtl/dsp/rfe_est_feed.v
# Planted fault: a request only from run 5, so the first grant of a restart comes one sample late.
s/started \& ((run == 3'd4) | (run == 3'd5))/started \& (run == 3'd5)/
