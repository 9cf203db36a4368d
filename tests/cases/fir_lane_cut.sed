# Channel FIR mutant: lane 0 (h[0] to h[3]) is left out of the adder tree.
# target: rtl/dsp/rfe_channel_fir.v
s/level_1_lower <= lead_sum + \$signed({{2{lane_product\[0\]\[35\]}}, lane_product\[0\]});/level_1_lower <= {lead_sum[36], lead_sum};/
