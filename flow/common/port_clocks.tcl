# ROUTED LEVEL AT ONE CORNER
foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCKS_DB)
read_spef $::env(CLOCKS_SPEF)
set sdc_mode func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(CLOCKS_SDC)

# REGISTERS OF THIS LEVEL
# Flops only: clock gates and lockup latches are left out, and so are hardened blocks and
# macros, whose own trees are in their timing views.
set block [ord::get_db_block]
proc own_cell {pin} {
  set inst [$::block findInst [get_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock]}]
}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] [get_name [get_cells -of_objects $pin]]
}
set clock_pin_of {}
dict for {pin cell} $clock_pins {
  dict set clock_pin_of $cell $pin
}
set falling {}
foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
  dict set falling [get_full_name $pin] 1
}

# The pin's arrival of the source edge that clocks the register, less that edge's time.
# Rise and fall at the pin each follow one source edge, and the earlier one follows the
# rising edge, so a register on the falling edge takes the later one less half the period.
proc insertion {name side} {
  set pin [get_pins $name]
  set clock [lindex [get_property $pin clocks] 0]
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {[dict exists $::falling $name]} {
    return [expr {max($rise, $fall) - [get_property $clock period] / 2.0}]
  }
  return [expr {min($rise, $fall)}]
}

set report [open $::env(CLOCKS_REPORT) w]
puts $report "Clock arrival at the port registers of [current_design], corner $::env(CLOCKS_CORNER), mode func"
puts $report "routed tree, read parasitics, 5% derates; times in ps from the clock port"
puts $report ""
puts $report [format "%-9s %-9s %6s %5s  %-17s %7s %6s %8s  %-17s" \
  clock group ports regs "late min..max" mean skew off-mean "early min..max"]

# PORT REGISTERS BY GROUP
# A port register takes a path from an input of the group at its data pin, or launches a
# path to an output of the group.
foreach {group patterns} $::env(CLOCKS_GROUPS) {
  set ports [get_ports [split $patterns ,]]
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $data_pins $name] && [own_cell $pin]} {
          dict set found [dict get $clock_pin_of [get_name [get_cells -of_objects $pin]]] 1
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name] && [own_cell $pin]} {
          dict set found $name 1
        }
      }
    }
  }

  set late {}
  set early {}
  foreach name [dict keys $found] {
    set clock [get_name [lindex [get_property [get_pins $name] clocks] 0]]
    dict lappend late $clock [insertion $name max]
    dict lappend early $clock [insertion $name min]
  }
  foreach clock [lsort [dict keys $late]] {
    set values [lsort -real [dict get $late $clock]]
    set lows [lsort -real [dict get $early $clock]]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off [expr {max($high - $mean, $mean - $low)}]
    puts $report [format "%-9s %-9s %6d %5d  %7.1f .. %6.1f %7.1f %6.1f %8.1f  %7.1f .. %6.1f" \
      $clock $group [llength $ports] [llength $values] $low $high $mean [expr {$high - $low}] $off \
      [lindex $lows 0] [lindex $lows end]]
  }
}

# EVERY FLOP OF THE LEVEL
puts $report ""
foreach clock [all_clocks] {
  set values {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[own_cell $pin]} {
      lappend values [insertion [get_full_name $pin] max]
    }
  }
  set values [lsort -real $values]
  puts $report [format "%-9s all flops %6d  late %7.1f .. %6.1f  skew %6.1f" [get_name $clock] [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $report
