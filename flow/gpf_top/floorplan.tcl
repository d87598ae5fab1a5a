# DIE FROM THE PARTITION OUTLINE
# Two rows of two partitions, a plain channel between the partitions of a row, and the
# spine between the rows. The die is worked out here, before the floorplan is made, so that
# it follows the partition's abstract.
set db [ord::get_db]
proc outline_of {master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "floorplan.tcl: no master $master"
  }
  list [ord::dbu_to_microns [$found getWidth]] [ord::dbu_to_microns [$found getHeight]]
}
lassign [outline_of gpf_bank] bank_width bank_height
set staging_height [lindex [outline_of fakeram7_64x256] 1]

set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# The host pins need 76 um of the west edge, and the worst east-west cut about 70 um of
# M4 and M6. East of the partitions' pins the two staging SRAMs stand one above the
# other, since the pin bunches leave too little width for them side by side, and that
# sets the spine above those 88 um.
set spine_least [expr {max(88.0, 2 * $staging_height + 2 * $row_height)}]
set channel_least 10.0
set margin [expr {4 * $row_height}]

# The core is a whole number of sites and rows. What rounding adds goes to the channel
# and to the spine.
set core_width [expr {ceil((2 * $bank_width + $channel_least) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $bank_height + $spine_least) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Partition %.2f x %.2f um, channel %.3f um, spine %.3f um" $bank_width $bank_height \
  [expr {$core_width - 2 * $bank_width}] [expr {$core_height - 2 * $bank_height}]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
