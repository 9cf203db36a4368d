# Datapath mutant: the NCO restart window ends one output early.
# target: rtl/dsp/rfe_datapath.v
s/SPOIL_LAST  = 6'd34;/SPOIL_LAST  = 6'd33;/
