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

proc width_of {master} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]
}

proc height_of {master} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]
}

# DATA SRAMS
# Two columns either side of the logic column that holds the line state and the drain pick,
# flush with the north edge, so that one channel of rows runs under both. Their pins face
# each other across the logic column. The kit's pins are on the west edge, so the west SRAM
# is mirrored. The pair stands a little west of the middle, which leaves the wider region
# in the east, next to the pins, for the port registers, the input slots and the lookup.
set data [macros_of fakeram_256x128]
set data_width [width_of fakeram_256x128]
set data_height [height_of fakeram_256x128]
# The column is 44 um wide, of which the SRAMs' 2 um halos leave 40 um of rows: 84 um of
# it at 60% holds about 2,000 um2 of cells, which is the line state (2,062 flops), the pick
# and the SRAMs' write and read paths.
set logic_column 44.0
set middle [expr {$core_west + 0.42 * ($core_east - $core_west)}]
# M4 tracks run every 0.048 um, and the kit's pins sit on them only from a multiple of that.
set track 0.048
set data_south [expr {floor(($core_north - $data_height) / $track) * $track}]
lassign $data data_west data_east
place_macro -macro_name $data_west -orientation MY \
  -location [list [expr {$middle - $logic_column / 2 - $data_width}] $data_south]
place_macro -macro_name $data_east -orientation R0 \
  -location [list [expr {$middle + $logic_column / 2}] $data_south]

# TAG AND BYTE-ENABLE SRAMS
# A block of two by two tag SRAMs near the south edge of the east region, above the strip
# that holds the port registers. The west column faces its pins west to the lookup stage,
# the east column is mirrored to face east, so no pins meet in the narrow gap between them.
# The byte-enable SRAM stands above the block. The strip below the block holds about 800
# port registers and their buffers.
set port_strip 14.0
set gap 3.0
set tags [macros_of fakeram_32x46]
set tag_width [width_of fakeram_32x46]
set tag_height [height_of fakeram_32x46]
set east_region [expr {$middle + $logic_column / 2 + $data_width + $gap}]
set tag_south [expr {round(($core_south + $port_strip) / $track) * $track}]
foreach tag $tags column {0 1 0 1} row {0 0 1 1} {
  set x [expr {$east_region + $gap + $column * ($tag_width + 2.0)}]
  set y [expr {$tag_south + $row * round(($tag_height + $gap) / $track) * $track}]
  set orientation [lindex {R0 MY} $column]
  place_macro -macro_name $tag -orientation $orientation -location [list $x $y]
}
# The east tag column's pins face the port strip, where the crossbar beats climb north, and
# global routing overflowed there at the tightest spot of the bank. Cells keep 4 um off
# that pin face, which leaves its tracks to the pin wires.
set pin_face [expr {$east_region + $gap + 2 * $tag_width + 2.0}]
set tag_north [expr {$tag_south + round(($tag_height + $gap) / $track) * $track + $tag_height}]
set keep_out [odb::dbBlockage_create $block [ord::microns_to_dbu $pin_face] \
  [ord::microns_to_dbu $tag_south] [ord::microns_to_dbu [expr {$pin_face + 4.0}]] \
  [ord::microns_to_dbu $tag_north]]
$keep_out setSoft

set enables [macros_of fakeram7_128x64]
set enable_south [expr {$tag_south + round((2 * $tag_height + 2 * $gap) / $track) * $track}]
place_macro -macro_name [lindex $enables 0] -orientation R0 \
  -location [list [expr {$east_region + $gap}] $enable_south]
