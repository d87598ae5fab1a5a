# PLACED VIEWS
# The DEF feeds the picture, the early sign-off and the equivalence check, since other
# tools can't read this database.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# SETUP AFTER PLACEMENT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
