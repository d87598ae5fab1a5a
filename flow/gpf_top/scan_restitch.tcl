# SCAN CHAINS BY CLOCK LEAF
# The chains stitched after global placement follow the flops' places alone, so that
# neighbours in a chain often hang on different leaves of the tree, and each such shift path
# then needs hold buffers. Once the tree is built, the core_clk segment of every chain is
# ordered again, leaf by leaf, with the same flops, so that lengths, lockup latches and the
# reg_clk head stay as they were. Leaf clusters climb towards the chain's partition, so the
# segment still ends beside its lockup latch.
set block [ord::get_db_block]
set chains 16
set leaf_span 20.0

# The instance and pin that a net leads to through the buffers and inverter pairs that
# repair put on the chain.
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list $inst $iterm]
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [list $inst $iterm]
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set found [next_in_chain [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# Takes an input pin off its net and removes the buffers and inverters that then drive
# nothing.
proc release_pin {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set upstream [$input getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Orders items {key x y} band by band towards the partition, alternating east and west.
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

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set upward [expr {$chain < 8}]

  # CHAIN AS STITCHED
  # Walk from the scan input to the lockup latch ahead of the partition. A reg_clk head and
  # its latch stay where they are, and the segment starts behind them.
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set moving {}
  while {1} {
    set found [next_in_chain $net]
    if {![llength $found]} {
      error "scan_restitch.tcl: chain $chain ends before its lockup latch"
    }
    set inst [lindex $found 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {[$inst getName] eq "scan_lockup_$chain"} break
      set moving {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend moving $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  set latch $inst
  if {![llength $moving]} {
    error "scan_restitch.tcl: chain $chain has no core_clk segment"
  }
  set start_net [[[lindex $moving 0] findITerm SI] getNet]

  # LEAF ORDER
  # A leaf behind a clock gate can hold flops spread over much of the spine. Such a leaf
  # would stretch the chain, so its flops stay single and go by their places.
  set members {}
  foreach inst $moving {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  foreach leaf [dict keys $members] {
    set group [dict get $members $leaf]
    set xs [lmap inst $group {lindex [location_of $inst] 0}]
    set ys [lmap inst $group {lindex [location_of $inst] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $leaf_span} {
      dict unset members $leaf
      foreach inst $group {
        dict set members [$inst getName] [list $inst]
      }
    }
  }
  set centres {}
  dict for {leaf group} $members {
    set x 0.0
    set y 0.0
    foreach inst $group {
      lassign [location_of $inst] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend centres [list $leaf [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  set order {}
  foreach leaf [band_order $centres 10.8 $upward] {
    set items [lmap inst [dict get $members $leaf] {concat [list $inst] [location_of $inst]}]
    lappend order {*}[band_order $items 2.16 $upward]
  }

  # STITCHING
  [[lindex $moving 0] findITerm SI] disconnect
  foreach inst [lrange $moving 1 end] {
    release_pin [$inst findITerm SI]
  }
  release_pin [$latch findITerm D]
  set previous $start_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }
  [$latch findITerm D] connect $previous
  puts "Scan chain $chain: [llength $order] core_clk flops in [dict size $members] groups"
}
