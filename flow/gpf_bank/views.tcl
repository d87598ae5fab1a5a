# PARTITION VIEWS
# One corner a session, since with several corners loaded every view gets the slow corner's
# clock-to-output. The abstract is written with the first corner.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::env(SIGNOFF_MODE) func
set ::env(TIMING_VIEW) 1

# A routed partition is timed with its tree and its extracted wires, a placed one with an
# ideal clock and estimated wires.
set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  report_clock_latency -digits 1
} else {
  estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
write_timing_model -library_name gpf_bank_$corner $::env(OUT)/gpf_bank_$corner.lib
if {$::env(ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/gpf_bank.lef
}
