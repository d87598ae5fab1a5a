# ROUTER STEPS OF THE TOP'S ECOS
# The top's final hook (flow/gpf_top/final_pre.tcl) and the release 1.3 ECO stage
# (flow/gpf_top/eco.tcl) make their edits in OpenROAD's commands and call these procedures
# around them. follow_edits is the router's own command: the first call opens an incremental
# session, a plain call places the cells that changed and routes the changed nets globally,
# and with -detailed it routes them to the end and extracts them again.
proc eco_open {} {
  follow_edits
}

proc eco_route {} {
  puts "ECO: [follow_edits -detailed]"
  global_route -end_incremental
}

proc eco_global_route {} {
  puts "ECO: [follow_edits]"
}
