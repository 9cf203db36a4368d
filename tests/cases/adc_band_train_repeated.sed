# target: rtl/adc/rfe_adc_capture.v
# ADC mutant: a training request is never consumed, so training repeats.
111s/train_last   <= train_request;/train_last   <= train_last;/
