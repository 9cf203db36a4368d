# Channel FIR mutant: the two ROM groups read each other's words.
s/rom_word <= coefficient_rom\[{slot_d\[0\], slot_d\[2:1\]}\];/rom_word <= coefficient_rom[{~slot_d[0], slot_d[2:1]}];/
