# target: rtl/adc/rfe_adc_elastic.v
# args: +skip_training=1 +phase=3000
# Planted fault for tb/unit/tb_adc_band.v: the fill check never fires, so
# short ADC clock gaps pass unflagged and stale entries leave marked valid.
s/wire fill_fault = /wire fill_fault = 1'b0 \&\& (/
s/(fall_step \&\& near_edge != FALL \&\& !quiet);/(fall_step \&\& near_edge != FALL \&\& !quiet));/
