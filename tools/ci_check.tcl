# DESIGN AND CONSTRAINTS
# Under --no-guess a constraint that matches nothing stops the run here.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)

# CLOCKS AND ENDPOINTS
check_run -last {clocked timed}

# SUPPLIES
# Cells are not legal yet after global placement, so the grid is checked as at the floorplan,
# and each cell's supply pins by their nets.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    check_run -note [list grid_$net fail $message]
  } else {
    check_run -note [list grid_$net pass "$net is whole"]
  }
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check_run -note [list supply_pins [expr {[llength $open] ? "fail" : "pass"}] \
  "[llength $open] supply pins off their net: [lrange $open 0 9]"]

# MACROS
# Every macro is placed and fixed, lies inside the core and overlaps no other.
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check_run -note [list macros [expr {[llength $faults] ? "fail" : "pass"}] \
  "[expr {[llength $boxes] / 2}] macros; [join $faults {; }]"]
