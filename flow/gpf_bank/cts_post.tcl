# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock pin, fed from
# the same net, so that it is clocked with the flops around it. The SRAM's clock pin takes
# 25 fF, which on the leaf itself slowed the edges of its flops past the slew limit. Only
# leaves below the SRAM's own net qualify: the leaves behind the enable gates would clock
# it only while their group is enabled.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y [tree_root $net]]
      break
    }
  }
}
set index 0
foreach entry $::bank_sram_clocks {
  lassign $entry name original
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net x y root
    if {$root ne $original} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no leaf of the tree below $original reaches $name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "SRAM %s clocked beside %s, %.1f um from it" $name [$leaf_buffer getName] \
    [ord::dbu_to_microns $best_distance]]
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# CLOCK GATE OF THE INPUT REGISTERS
# xbar_valid runs straight into the enable of the input registers' clock gate, which the
# tree clocks about 225 ps ahead of the mean arrival that the port budget counts from. That
# makes it the partition's worst setup path. A buffer on the gate's clock pin clocks the
# gate, and the input registers behind it, about 20 ps later.
set gate_clock [$block findITerm u_input.u_in_gate.u_icg/CLK]
if {$gate_clock eq "NULL"} {
  error "cts_post.tcl: no clock pin u_input.u_in_gate.u_icg/CLK"
}
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins {u_input.u_in_gate.u_icg/CLK} \
  -buffer_name clkbuf_input_gate -net_name clknet_input_gate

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
