# target: rtl/io/hyperram_io.v
# Strobe mutant: the word-valid flag always compares the next read pointer,
# with or without a pop.
s/strobe_ready <= strobe_rd_gray != strobe_wr_gray_sync;/strobe_ready <= strobe_rd_gray_step != strobe_wr_gray_sync;/
