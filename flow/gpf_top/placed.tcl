# SETUP REPAIR
# Timing-driven placement leaves long chains of buffers on nets of high fanout, such as
# the BIST select of the staging SRAMs. Repair by timing takes them out and sizes the
# paths, so placement ends at the slack that the tree and routing start from.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# PLACED VIEWS
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# TIMING AFTER PLACEMENT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
