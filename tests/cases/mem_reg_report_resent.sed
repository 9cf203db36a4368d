# target: rtl/mem/rfe_capture_input.v
# Capture mutant: a report is followed by another end marker and report, so
# the capture is back in ST_REPORT two cycles after its send, inside the lag
# of the registered busy flag.
/^            ST_REPORT:$/,/^            default:$/s/state       <= ST_IDLE;/state       <= ST_END;/
