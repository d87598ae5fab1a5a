# CONSTRAINTS OF ONE MODE
# Written plain for chip integration from the routed top: the port budgets then name the
# register that carries the mean clock arrival of this layout, and no helper of the
# sign-off is needed to read them.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set sdc_mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(TOP_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/gpf_top_$sdc_mode.sdc
