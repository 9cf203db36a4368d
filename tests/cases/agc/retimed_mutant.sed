# Planted fault: the rounding overflow test loses its sign term, so a window
# of -1 saturates to 32767.
s/   wire window_over = !window_negative \&\& window_rounded\[15\];/   wire window_over = window_rounded[15];/
