synth_ecp5 -nowidelut -run :map_gates

# Adders and comparators of up to six bits are mapped as plain logic, because
# nextpnr adds about two logic cells to every carry chain, more than the LUTs
# of a short one take. The alignment engine keeps its carry chains: as logic,
# its scan and tracking decisions reached 83.5 and 85.3 MHz out of context
# on seeds 1 and 2, against 92.3 and 93.1 MHz with them.
techmap -map +/techmap.v t:$alu r:Y_WIDTH<=6 %i a:src=*align_engine.sv* %d

synth_ecp5 -nowidelut -run map_gates:map_luts
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 -script flow/map_area.abc
clean
synth_ecp5 -nowidelut -run map_cells:
