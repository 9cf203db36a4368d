# target: rtl/io/hyperram_io.v
# Strobe mutant: after a pop the word-valid flag compares the read pointer of
# the popped word, so it stays set for a cycle once the buffer is empty.
s/strobe_ready <= strobe_rd_gray_step != strobe_wr_gray_sync;/strobe_ready <= strobe_rd_gray != strobe_wr_gray_sync;/
