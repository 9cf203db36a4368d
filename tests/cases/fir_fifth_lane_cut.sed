# Channel FIR mutant: only four product lanes are built, whatever FIR_UNIQUE is.
s/if (m < LANES) begin : used/if (m < 4) begin : used/
