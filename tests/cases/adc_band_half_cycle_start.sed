# target: rtl/adc/rfe_adc_elastic.v
# args: +skip_training=1 +phase=8133 +reload_shift=10
# ADC mutant: the first start takes its sampler from the half of the cycle
# that holds the write edge, so at 8133 ps it uses the falling-edge sampler
# 5 ps after the edge, and the record restored at 8143 ps lands a sample late.
s/use_edge    = record_valid ? !near_edge : write_near_rise ? FALL : RISE;/use_edge    = record_valid ? !near_edge : (rise_pointer - fall_pointer == 4'd1) ? RISE : FALL;/
