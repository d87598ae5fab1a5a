# SRAM CLOCK PINS
# Each SRAM joins the leaf of its own clock net that passes nearest its clock pin, judged by
# the leaf's registers, so that the added wire is short. A leaf is a net driven by a tree
# buffer that reaches flops, and it belongs to the SRAM's net when buffers and inverters
# alone lead back to it. A leaf behind a clock gate is never taken, since the SRAM would
# then stop with the gated flops.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net [tree_root $net] $sinks]
  }
}

# An SRAM's clock pin loads 25 fF, and the nearest leaf lies up to 58 um away, so on the
# leaf itself it took the leaf's slew to 111 ps at TT. Each SRAM gets a buffer of its own
# beside its pin instead, driven from the net that drives that leaf's buffer, so that it
# stands at the leaf's level of the tree and arrives with the leaf's registers.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach entry $::top_sram_clocks {
  lassign $entry name original
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net root sinks
    if {$root ne $original} continue
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts_post.tcl: no leaf of $original for $name"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s from %s, the parent of %s, whose nearest register is %.1f um away" \
    $name [$buffer getName] [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now. The
# wires are estimated first, since the constraints pick their reference register by its
# arrival, and again after, for the port loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# TREE BEFORE REPAIR
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}

# REPAIR
# Every host input needs about 80 ps of hold at SS, since its budget counts from one
# register's early arrival and the capture from another's late one, through 600 ps of tree
# that they do not share. That alone takes over 4,000 buffers, so the repair may add more
# than its usual fifth of the cells.
repair_timing_helper -max_buffer_percent 30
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
