# MACROS BY MASTER
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "macros.tcl: no instance of $master"
  }
  return [lsort $found]
}

proc size_of {master} {
  set found [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$found getWidth]] [ord::dbu_to_microns [$found getHeight]]
}

proc macro_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macros.tcl: no instance $name"
  }
  return $inst
}

# BANK PARTITIONS
# u_bank0 north-west as drawn, u_bank1 mirrored to the north-east, u_bank2 flipped to the
# south-west and u_bank3 turned to the south-east. Every partition then has its pins on its
# spine-facing edge, bunched at the end nearest the die centre.
lassign [size_of gpf_bank] bank_width bank_height
if {[llength [macros_of gpf_bank]] != 4} {
  error "macros.tcl: the top holds [llength [macros_of gpf_bank]] partitions, not 4"
}
set east_column [expr {$core_east - $bank_width}]
set north_row [expr {$core_north - $bank_height}]
foreach {name orientation x y} [list \
  u_bank0 R0 $core_west $north_row \
  u_bank1 MY $east_column $north_row \
  u_bank2 MX $core_west $core_south \
  u_bank3 R180 $east_column $core_south] {
  set inst [macro_named $name]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]

  # Putting the pins on their tracks can move a partition by part of a track. One that
  # then leaves the core goes back by a whole M5 pitch.
  set box [$inst getBBox]
  set step 0.0
  if {[$box xMin] < [$core xMin]} {
    set step 0.048
  } elseif {[$box xMax] > [$core xMax]} {
    set step -0.048
  }
  if {$step != 0.0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -orientation $orientation -location [list [expr {$x + $step}] $y]
  }
}
set spine_south [expr {$core_south + $bank_height}]
set spine_north $north_row

# The pins' west end in the partition's own frame gives the east end of the bunch of
# u_bank1 and u_bank3.
set pins_west $bank_width
foreach mterm [[[ord::get_db] findMaster gpf_bank] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pins_west [expr {min($pins_west, [ord::dbu_to_microns [[$mterm getBBox] xMin]])}]
}
set bunch_east [expr {$core_east - $pins_west}]

# SPINE SRAMS
# The three SRAMs stand east of the partitions' pins, clear of the crossbar and the host
# wires. The two staging SRAMs fill the height of the spine one above the other, with
# their pins facing west across a 10 um gap to the pin bunches, which the pins of both
# need. The barrier log follows on the north edge, its pins facing west across a second
# gap, so M4 runs free along the south half to the media pins.
# M4 tracks run every 0.048 um, and the kit's pins sit on them only from a multiple of that.
set track 0.048
set pin_gap 10.0
set log_gap 8.0

# The SRAMs' M4 obstructions must keep the layer's spacing to the partitions' own, which
# cover their whole outline, so the SRAMs stand three M4 tracks off the spine's edges.
set edge_gap [expr {3 * $track}]
lassign [size_of fakeram_256x64] log_width log_height
lassign [size_of fakeram7_64x256] staging_width staging_height
lassign [macros_of fakeram7_64x256] staging_even staging_odd
set log [lindex [macros_of fakeram_256x64] 0]
set column [expr {ceil(($bunch_east + $pin_gap) / $track) * $track}]
set staging_north [expr {floor(($spine_north - $staging_height - $edge_gap) / $track) * $track}]
set staging_south [expr {ceil(($spine_south + $edge_gap) / $track) * $track}]
if {$staging_south + $staging_height > $staging_north} {
  error "macros.tcl: the spine is too low to stack the staging SRAMs"
}
place_macro -macro_name $staging_even -orientation R0 -location [list $column $staging_north]
place_macro -macro_name $staging_odd -orientation R0 -location [list $column $staging_south]
set log_column [expr {ceil(($column + $staging_width + $log_gap) / $track) * $track}]
if {$log_column + $log_width > $core_east} {
  error "macros.tcl: the barrier log does not fit east of the staging SRAMs"
}
place_macro -macro_name $log -orientation R0 \
  -location [list $log_column [expr {floor(($spine_north - $log_height - $edge_gap) / $track) * $track}]]

foreach name [concat [macros_of gpf_bank] [macros_of fakeram_256x64] [macros_of fakeram7_64x256]] {
  set inst [macro_named $name]
  lassign [$inst getLocation] x y
  puts [format "%-40s %-5s %9.3f %9.3f" $name [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
