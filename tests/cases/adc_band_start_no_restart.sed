# target: rtl/adc/rfe_adc_elastic.v
# ADC mutant: a START write while the band runs does not restart it.
s/(clock_lost || soft_reset || record_write)/(clock_lost || soft_reset)/
