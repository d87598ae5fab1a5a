# TIMING VIEW OF A ROUTED LEVEL AT ONE CORNER
# One corner a session, since with several corners loaded every view gets the slow
# corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The SDC's driving cell on the clock ports would enter every arc of the model, so its
# set_driving_cell lines are skipped here, as the partition's SDC does for its own views.
set sdc_mode func
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set level [current_design]
set corner $::env(VIEW_CORNER)
report_clock_latency -digits 1
write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)/${level}_$corner.lib
