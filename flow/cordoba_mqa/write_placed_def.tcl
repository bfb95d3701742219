# Placed layout for the floorplan check and pictures

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
