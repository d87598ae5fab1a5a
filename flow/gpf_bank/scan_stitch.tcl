# SCAN CHAINS
# Four chains of equal length, stitched by the first global placement. The flops are cut
# into four stripes by x. Each chain climbs the west half of its stripe and comes down the
# east half, row band by row band, so both of its ends lie near the south edge, where the
# scan pins are. All flops share the one core clock, so no chain needs a lockup latch.
set block [ord::get_db_block]
set chains 4
set band 5.4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]

# Orders a half stripe by row band, alternating east and west within the bands.
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Moves a port from its constant driver to a new net, and removes the driver cells that
# then drive nothing.
proc move_output_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  set dead [list $old]
  while {[llength $dead]} {
    set dead [lassign $dead old]
    if {[llength [$old getBTerms]] || [llength [$old getITerms]] > 1} continue
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set upstream [$input getNet]
          $input disconnect
          lappend dead $upstream
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
  }
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }
  move_output_port "scan_out\[$chain\]" $previous
  puts "Scan chain $chain: $length flops"
}
