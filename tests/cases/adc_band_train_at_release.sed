# target: rtl/adc/rfe_adc_capture.v
# ADC mutant: a request made in reset starts training when the reset ends.
106s/train_last   <= train_request;/train_last   <= train_last;/
s/^            S_WAIT: begin$/            S_WAIT: if (train_event) begin training <= 1'b1; train_lane <= 4'd0; state <= S_LANE_START; end else begin/
