# Channel FIR mutant: the two ROM groups read each other's words.
# target: rtl/dsp/rfe_channel_fir.v
s/rom_word <= coefficient_rom\[{slot_d\[0\], slot_d\[2:1\]}\];/rom_word <= coefficient_rom[{~slot_d[0], slot_d[2:1]}];/
