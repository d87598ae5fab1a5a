# CONSTRAINTS OF ONE MODE
# Written plain for chip integration from a routed level: the port budgets then name the
# register that carries the mean clock arrival of this layout, and no helper of the
# sign-off is needed to read them. The top's mode is a variable of its SDC, the
# partition's an environment variable.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set sdc_mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)_$sdc_mode.sdc

# ABSTRACT
# Written once, with the first mode.
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
