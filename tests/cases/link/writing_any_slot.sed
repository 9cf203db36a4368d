# target: rtl/link/rfe_link_write.v
# Planted fault: any slot, not only a frame's opening slot, sets the writing flag.
s/wire opening = slot_strobe \& ~fifo_full \& frame_start;/wire opening = slot_strobe \& ~fifo_full;/
