# Planted difference: the window takes the swap index itself.
s/   wire \[29:0\] to_from     = {1'b0, index} - {1'b0, from};/   wire [29:0] to_from     = {1'b0, index} - {1'b0, from} - 30'd1;/
