# GLOBAL PLACEMENT VIEWS
# A DEF and a netlist for the checks that can't read this database.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
