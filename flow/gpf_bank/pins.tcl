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
# M3 and M5 each take a pin every second track, 24 pins a micron between them. The regions
# give each pin 0.08 um, which leaves room to sort them and spreads the wires that leave them.
set pitch 0.08
set corner_gap 2.0
set die [[ord::get_db_block] getDieArea]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $corner_gap}]

foreach group [list $control $beats_in $beats_out] {
  set west [expr {$east - [llength $group] * $pitch}]
  set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" $west $east]
  set east $west
}
set_io_pin_constraint -group -order -pin_names [port_names scan_in*]
set_io_pin_constraint -group -order -pin_names [port_names scan_out*]
