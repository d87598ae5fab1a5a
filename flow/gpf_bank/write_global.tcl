# GLOBAL PLACEMENT VIEWS
# CI checks, proves and signs off the flow from here, with a DEF for the tools that can't
# read this database.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
