# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the tree buffer nearest its clock pin, so that it is
# clocked with the flops around it. A leaf is a net that a tree buffer drives and that
# reaches flops.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts_post.tcl: the tree has no leaf nets"
}
foreach entry $::bank_sram_clocks {
  lassign $entry name original
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "SRAM %s clocked from %s, %.1f um from its buffer" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
estimate_parasitics -placement

# TREE BEFORE REPAIR
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AND SLACK AFTER REPAIR
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
