# Planted difference: the step-up-by-two bound loses its plus one.
s/      below_up_2   <= {2'b0, target_hold\[31:1\]} + 33'd1;/      below_up_2   <= {2'b0, target_hold[31:1]};/
