# target: rtl/dsp/rfe_carrier_front.v
# Planted fault: the output index taken 58 cycles behind the count instead of 57.
s/rfe_count_index #(.OFFSET(LATENCY + 6)/rfe_count_index #(.OFFSET(LATENCY + 7)/
