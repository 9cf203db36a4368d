# target: rtl/link/rfe_link.v
# Link mutant: the gearing reset follows STOP instead of leading it.
s/\.div_reset      (gearing_reset)/.div_reset      (eclk_stop)/
