# ROUTER STEPS OF THE TOP'S ECO
# The top's final hook (flow/gpf_top/final_pre.tcl) makes its edits in OpenROAD's commands
# and calls these two procedures around them. follow_edits is the router's own command: the
# first call opens an incremental session, the second places the cells that changed, routes
# the nets that changed to the end, and extracts them again.
proc eco_open {} {
  follow_edits
}

proc eco_route {} {
  puts "ECO: [follow_edits -detailed]"
  global_route -end_incremental
}
