synth_ecp5 -nowidelut -run :map_luts
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 -script flow/map_area.abc
clean
synth_ecp5 -nowidelut -run map_cells:
