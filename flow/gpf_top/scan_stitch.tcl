# SCAN CHAINS
# Sixteen chains, stitched by the first global placement. Chain c runs from scan_in[c]
# through a top segment, a lockup latch and then segment c % 4 of partition c / 4, whose
# scan_out already drives scan_out[c]. The top's flops are cut into four quadrants of the
# spine, one for each partition, and each quadrant into four stripes by x. A segment climbs
# its stripe band by band towards its partition's edge, so it ends near the partition's
# pins. The register port's reg_clk flops open one chain, with a lockup latch where that
# chain moves to the core_clk tree.
set block [ord::get_db_block]
set chains 16
set band 5.4

# Follows a clock net back through clock gates, buffers and inverters to its port.
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch.tcl: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch.tcl: clock net [$net getName] is driven by a $master"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# FLOPS BY CLOCK TREE
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [location_of $inst] x y
  switch $root {
    core_clk { lappend core_flops [list $inst $x $y] }
    reg_clk { lappend reg_flops [list $inst $x $y] }
    default { error "scan_stitch.tcl: [$inst getName] is clocked from $root" }
  }
}
set count [expr {[llength $core_flops] + [llength $reg_flops]}]

# Orders flops band by band, alternating east and west within the bands, from the band
# farthest from the partition to the nearest.
proc serpentine {flops band north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$north ? "-increasing" : "-decreasing"}]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Splits sorted flops into pieces of the given lengths.
proc cut {flops lengths} {
  set pieces {}
  set start 0
  foreach length $lengths {
    lappend pieces [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

proc sum {values} {
  tcl::mathop::+ 0 {*}$values
}

# CHAIN LENGTHS
# Every top segment has the same length within one flop. The reg_clk flops count in the
# length of the chain that they open, the first chain of the partition nearest them.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$count / $chains + ($chain < $count % $chains)}]
}
set reg_chain -1
if {[llength $reg_flops]} {
  set reg_x [expr {[sum [lmap flop $reg_flops {lindex $flop 1}]] / [llength $reg_flops]}]
  set reg_y [expr {[sum [lmap flop $reg_flops {lindex $flop 2}]] / [llength $reg_flops]}]
  set nearest Inf
  for {set bank 0} {$bank < 4} {incr bank} {
    set box [[$block findInst u_bank$bank] getBBox]
    set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {hypot($centre_x - $reg_x, $centre_y - $reg_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set reg_chain [expr {4 * $bank}]
    }
  }
}
set core_lengths $lengths
if {$reg_chain >= 0} {
  lset core_lengths $reg_chain [expr {[lindex $lengths $reg_chain] - [llength $reg_flops]}]
}

# QUADRANTS AND STRIPES
# West half for u_bank0 and u_bank2, east half for u_bank1 and u_bank3, then north and
# south, then four stripes by x in each quadrant.
proc quota {bank core_lengths} {
  sum [lrange $core_lengths [expr {4 * $bank}] [expr {4 * $bank + 3}]]
}
set by_x [lsort -real -index 1 $core_flops]
lassign [cut $by_x [list [expr {[quota 0 $core_lengths] + [quota 2 $core_lengths]}] \
  [expr {[quota 1 $core_lengths] + [quota 3 $core_lengths]}]]] west east
set segments [dict create]
foreach {half north_bank south_bank} [list $west 0 2 $east 1 3] {
  set by_y [lsort -real -decreasing -index 2 $half]
  foreach bank [list $north_bank $south_bank] quadrant [cut $by_y [list [quota $north_bank $core_lengths] [quota $south_bank $core_lengths]]] {
    set stripes [cut [lsort -real -index 1 $quadrant] [lrange $core_lengths [expr {4 * $bank}] [expr {4 * $bank + 3}]]]
    for {set k 0} {$k < 4} {incr k} {
      dict set segments [expr {4 * $bank + $k}] [serpentine [lindex $stripes $k] $band [expr {$bank < 2}]]
    }
  }
}

# STITCHING
# Joins SI of each flop to the previous output and returns the last output's net.
proc stitch {flops previous} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }
  return $previous
}

# A latch open while the launching clock is low holds the last bit for half a cycle, so
# the next tree can be late without a hold miss.
proc lockup {name data clock x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $latch setPlacementStatus PLACED
  return $output
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set bank [expr {$chain / 4}]
  set pin [[$block findInst u_bank$bank] findITerm "scan_in\[[expr {$chain % 4}]\]"]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  $pin disconnect

  set previous $port_net
  set flops [dict get $segments $chain]
  if {$chain == $reg_chain} {
    set reg_order [serpentine $reg_flops $band 0]
    set previous [stitch $reg_order $previous]
    set last [lindex $reg_order end]
    lassign [location_of $last] x y
    set previous [lockup scan_lockup_reg_$chain $previous [[$last findITerm CLK] getNet] $x $y]
  }
  set previous [stitch $flops $previous]

  set last [lindex $flops end]
  set pin_box [$pin getBBox]
  set x [ord::dbu_to_microns [$pin_box xMin]]
  set y [ord::dbu_to_microns [$pin_box yMin]]
  set y [expr {$bank < 2 ? $y - 2.0 : $y + 2.0}]
  set previous [lockup scan_lockup_$chain $previous [[$last findITerm CLK] getNet] $x $y]
  $pin connect $previous

  set length [expr {[llength $flops] + ($chain == $reg_chain ? [llength $reg_flops] : 0)}]
  puts "Scan chain $chain: $length top flops into u_bank$bank/scan_in\[[expr {$chain % 4}]\]"
}

# The latches are new, so their supply pins join the grid's nets here.
global_connect
