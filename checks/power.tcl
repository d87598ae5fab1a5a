# LIBRARIES AND NETLISTS
foreach library $::env(LIBS) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# CLOCKS
# Periods are given in ns. The kit's Liberty counts time in ps, which sets the unit here.
foreach {port period} $::env(CLOCKS) {
  create_clock -name $port -period [expr {$period * 1000.0}] [get_ports $port]
}

# PARASITICS
# Each entry is an instance path and its SPEF, with - for the top itself.
if {[info exists ::env(SPEF)]} {
  foreach {path spef} $::env(SPEF) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# ACTIVITY AND POWER
# The simulator's SAIF lists nets, not cell pins, so each net's activity is set on its pins.
puts "activity from [clock format [clock seconds] -format %T]"
source $::env(ACTIVITY)
report_activity_annotation
puts "power from [clock format [clock seconds] -format %T]"
report_power -digits 6
puts "done at [clock format [clock seconds] -format %T]"
