# target: rtl/dsp/rfe_datapath.v
# Datapath mutant: restart slots end one output early, at (T + CLEAN_LEAD - 8)
# div 8, so the last of them is presented as a carrier output.
s/wire \[31:0\] clean_sum = dp_count + CLEAN_LEAD;/wire [31:0] clean_sum = dp_count + CLEAN_LEAD - 32'd8;/
