# PIN GROUPS
# Every pin sits on the south edge, which faces the spine, in one bunch at its east end.
# That end is nearest the die centre once the top has mirrored or turned the other banks.
# From the east corner: clock, reset, drain events and flags, BIST and scan, then the
# crossbar's line beats, then the return path.
proc port_names {patterns {except {}}} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name ni $except} {
      lappend names $name
    }
  }
  return $names
}

set control [port_names {core_clk core_rst_n wake drain_* bist_* scan_* test_mode xbar_credit ret_req ret_grant}]
set beats_in [port_names xbar_* $control]
set beats_out [port_names ret_* $control]

# PIN REGIONS
# All pins are on M5 only. Mirrored copies of the bank must land on the top's track grid, and
# pins on two layers with different pitches can't both do so. Pins keep one free track
# between them (0.096 um), and the regions give each pin 0.098 um, so the 761 pins take the
# east 75.6 um of the edge, about half of it.
set pitch 0.098
set corner_gap 1.0
set die [[ord::get_db_block] getDieArea]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $corner_gap}]

foreach group [list $control $beats_in $beats_out] {
  set west [expr {$east - [llength $group] * $pitch}]
  set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $west $east]
  set east $west
}
set_io_pin_constraint -group -order -pin_names [port_names scan_in*]
set_io_pin_constraint -group -order -pin_names [port_names scan_out*]
