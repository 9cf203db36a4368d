# target: rtl/link/rfe_link_write.v
# Link write mutant: a slot refused while the slot FIFO is in its own reset
# is counted in LINK_COUNTS bits 23:16.
s/if (slot_strobe && writing && fifo_full_running && overflows != 8'hFF)$/if (slot_strobe \&\& writing \&\& fifo_full \&\& overflows != 8'hFF)/
