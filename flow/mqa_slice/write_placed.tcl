# Placed slice as DEF and netlist

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/3_place.v
