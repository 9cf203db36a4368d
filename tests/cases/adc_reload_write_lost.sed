# target: rtl/adc/rfe_adc_capture.v
# Lane reload mutant: a DELAY write that lands in S_LOADN or S_LOAD_STEP
# starts nothing, so a lane written during the steps keeps a short tap.
s/^               if (reload_event) begin$/               if (1'b0) begin/
