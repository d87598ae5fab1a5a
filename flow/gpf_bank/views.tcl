# PARTITION VIEWS
# One corner a session, since with several corners loaded every view gets the slow corner's
# clock-to-output. The abstract is written with the first corner.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name gpf_bank_$corner $::env(OUT)/gpf_bank_$corner.lib
if {$::env(ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/gpf_bank.lef
}
