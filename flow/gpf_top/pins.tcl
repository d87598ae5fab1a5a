# SPINE AND CHANNEL FROM THE PLACED PARTITIONS
set block [ord::get_db_block]
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "pins.tcl: no instance $name"
  }
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
set spine_south [lindex [box_of u_bank2] 3]
set spine_north [lindex [box_of u_bank0] 1]
set channel_west [lindex [box_of u_bank2] 2]
set channel_east [lindex [box_of u_bank3] 0]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $patterns"
  }
  return $names
}

# HOST PORTS
# West edge, within the spine, on M4 and M6 with a free track between pins. Each host
# takes a quarter of the span, host 0 to the north, so that its port logic stays in one
# band.
set host_margin 4.0
set host_span [expr {($spine_north - $spine_south - 2 * $host_margin) / 4}]
set host_fields {
  host_valid 1 host_ready 1 host_data 256 host_strb 32 host_addr 46 host_last 1
  host_barrier 1 host_domain 4 host_link_up 1 host_cmp_valid 1 host_cmp_domain 4
}
for {set host 0} {$host < 4} {incr host} {
  set names {}
  foreach {field width} $host_fields {
    for {set bit [expr {$host * $width}]} {$bit < ($host + 1) * $width} {incr bit} {
      lappend names "$field\[$bit\]"
    }
  }
  set top [expr {$spine_north - $host_margin - $host * $host_span}]
  set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" [expr {$top - $host_span}] $top]
}

# MEDIA PORT
# East edge, in the south half of the spine, below the barrier log.
set media_margin 4.0
set spine_middle [expr {($spine_south + $spine_north) / 2}]
set_io_pin_constraint -pin_names [port_names media_*] \
  -region [format "right:%.2f-%.2f" [expr {$spine_south + $media_margin}] [expr {$spine_middle - $media_margin}]]

# SOUTH EDGE
# Register port, TAP, scan, clocks and resets face the channel between the south
# partitions, and their wires run up it to the spine.
set channel_margin 1.0
set_io_pin_constraint \
  -pin_names [port_names {cfg_* tap_* scan_* test_mode core_clk core_rst_n reg_clk reg_rst_n tck trst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr {$channel_west + $channel_margin}] [expr {$channel_east - $channel_margin}]]
