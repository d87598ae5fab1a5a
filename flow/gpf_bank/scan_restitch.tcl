# SCAN CHAINS BY CLOCK LEAF
# The chains stitched after global placement follow the flops' places alone, so neighbours
# in a chain often sit on different leaves of the tree, and every such shift path then
# needs hold buffers. Once the tree is built the chains are stitched again, leaf by leaf.
# The four stripes and their lengths stay as they were. In each stripe the leaf clusters
# climb the west half and come down the east half, so both ends stay near the south edge.
set block [ord::get_db_block]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $leaf]
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]

# Orders items {key x y} by row band, alternating east and west within the bands.
proc band_order {items band upward} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Orders the flops of a half stripe cluster by cluster, then within each cluster.
proc leaf_order {flops upward} {
  set members {}
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set centres {}
  dict for {leaf group} $members {
    set x 0.0
    set y 0.0
    foreach flop $group {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend centres [list $leaf [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  set order {}
  foreach leaf [band_order $centres 10.8 $upward] {
    set items [lmap flop [dict get $members $leaf] {list [lindex $flop 0] [lindex $flop 1] [lindex $flop 2]}]
    lappend order {*}[band_order $items 2.16 $upward]
  }
  return $order
}

# Takes an input pin off its net, and removes buffers that then drive nothing. Port
# buffers stay.
proc release_pin {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match {BUF*} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set upstream [$input getNet]
    if {[llength [$upstream getBTerms]]} break
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The pin of a scan port's buffer that faces the chain.
proc port_side {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      return [$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]]
    }
  }
  error "scan_restitch.tcl: $port has no port buffer"
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order [concat [leaf_order [lrange $stripe 0 [expr {$half - 1}]] 1] \
    [leaf_order [lrange $stripe $half end] 0]]

  set previous [[port_side "scan_in\[$chain\]"] getNet]
  set hops 0
  set last_leaf ""
  foreach inst $order {
    set input [$inst findITerm SI]
    release_pin $input
    $input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $last_leaf} {
      incr hops
      set last_leaf $leaf
    }
  }
  set tail [port_side "scan_out\[$chain\]"]
  $tail disconnect
  $tail connect $previous
  puts "Scan chain $chain: $length flops, $hops leaves"
}

# Links that lost their next flop.
set dead {}
foreach net [$block getNets] {
  if {[string match scan_link_* [$net getName]] && [llength [$net getITerms]] == 1
      && ![llength [$net getBTerms]]} {
    lappend dead $net
  }
}
foreach net $dead {
  [lindex [$net getITerms] 0] disconnect
  odb::dbNet_destroy $net
}
