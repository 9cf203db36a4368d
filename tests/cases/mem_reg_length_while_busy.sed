# target: rtl/reg/rfe_regs.v
# Register mutant: a CAP_LENGTH write while BUSY is dropped.
s/^               A_CAP_LENGTH:$/               A_CAP_LENGTH: if (!sts_cap_busy)/
