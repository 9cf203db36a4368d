# target: rtl/io/hyperram_io.v
# Pins mutant: the tristate registers are renamed, so the CK_N fold of the
# capture script names a signal that no longer exists.
s/pad_release/pad_tristate/g
