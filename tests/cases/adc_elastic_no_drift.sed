# target: rtl/adc/rfe_adc_elastic.v
# args: +skip_training=1 +phase=4069 +jitter=15
# Planted fault for tb/unit/tb_adc_band.v: any step of a fill is a fault, so
# a sampler on the write edge (jitter runs at +phase=4069) drops the band.
s/wire rise_bad  = !rise_zero \&\& !rise_step;/wire rise_bad  = !rise_zero;/
s/wire fall_bad  = !fall_zero \&\& !fall_step;/wire fall_bad  = !fall_zero;/
