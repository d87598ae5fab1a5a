# ECO ON THE ROUTED TOP
# A routed top takes the cones that eco_cones.py lists: release 1.2's for release 1.3 (the
# eco variant), and release 1.3's for release 1.4 (the eco_host variant). Start cells stay
# where they are, the new cells take free sites near their logic, new flops join the scan
# chains, and the changed nets are routed again. The result is the variant's 6_1_fill
# database, which the flow's finishing step takes to the final views and the GDS. Every cell
# and net that a stage makes is named with the prefix of its cones file, so that a second
# stage never meets the names of the first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_CONES)
source $::env(ECO_ROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# START CELLS
set start_status {}
set filler_masters {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
    lappend filler_masters [$master getName]
  }
}
puts "ECO: [dict size $start_status] start cells, fillers [join $filler_masters]"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_open

# NEW CELLS
# Flops come as their scan twins of the same size and Vt, as the flow's own swap makes them.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "eco.tcl: a new $master has no scan twin"
  }
  return $master
}

set created {}
foreach cell $eco_cells {
  lassign $cell name master role pins
  if {$role eq "changed"} continue
  set twin [scan_twin $master]

  # Brackets in a cell's name are escaped, as the database holds the names of the netlist.
  set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco.tcl: $name could not be made as a $twin"
  }
  lappend created $inst
}
puts "ECO: [llength $created] cells made"

# NETS OF THE PATCH
# Outputs first, so that every new net has its driver before its loads join it.
proc patch_net {name} {
  set net [$::block findNet ${::eco_prefix}_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${::eco_prefix}_$name]
  }
  return $net
}

# An input port that drives only its own buffer is read behind that buffer, so that the
# port's existing paths keep their single buffer and its input budget.
proc port_buffer_output {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return $net
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return $net
  }
  return [[$buffer findITerm Y] getNet]
}

proc boundary_net {kind} {
  switch [lindex $kind 0] {
    new {
      return [patch_net [lindex $kind 1]]
    }
    pin {
      lassign $kind - name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco.tcl: boundary cell $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::eco_prefix}_open_[string map {/ _} [$inst getName]]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [lindex $kind 1]]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $kind 1]]
        $bterm connect $net
      }
      return [port_buffer_output $net]
    }
  }
  error "eco.tcl: unknown connection $kind"
}

set released {}
foreach pass {outputs inputs} {
  foreach cell $eco_cells {
    lassign $cell name master role pins
    set inst [$block findInst $name]
    foreach {pin kind} $pins {
      if {[lindex $kind 0] in {keep scan}} continue
      set iterm [$inst findITerm $pin]
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      if {($pass eq "outputs") != $output} continue
      if {$role eq "changed"} {
        lappend released [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect [boundary_net $kind]
    }
  }
}

# DEAD GATES
# The old fan-in of the changed registers now drives nothing. Gates whose outputs have no
# load are removed, and their inputs are looked at in turn. Registers, clock gates and
# macros are never removed.
set removed {}
set candidates $released
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG|fakeram|gpf_bank)} [[$driver getMaster] getName]]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidates [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] dead gates removed"

# FIRST PLACES
# A new register or clock gate starts at the mean place of the start cells of its module
# (u_regs and u_reg_port for release 1.3, unless ECO_MODULES names others), so that its
# logic gathers there and not beside the sources that it reads from across the die. Copied gates start at the mean of their placed neighbours, and
# then every new cell moves a few times to the mean of all its neighbours.
proc neighbours_mean {inst {placed_only 1}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ($placed_only && ![$neighbour isPlaced])} continue
      if {[string match ICG* [[$neighbour getMaster] getName]] && [[$other getMTerm] getName] eq "GCLK"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set modules {u_regs u_reg_port}
if {[info exists ::env(ECO_MODULES)]} {
  set modules $::env(ECO_MODULES)
}
proc module_of {name} {
  set name [string map {\\ {}} $name]
  foreach module $::modules {
    if {[string first $module. $name] == 0} {
      return $module
    }
  }
  return {}
}

set module_places {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} continue
  set module [module_of [$inst getName]]
  if {$module eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend module_places $module [list $x $y]
}
set module_centre {}
foreach module [dict keys $module_places] {
  set places [dict get $module_places $module]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  dict set module_centre $module [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  puts "ECO: [llength $places] start cells of $module, centre [ord::dbu_to_microns [lindex [dict get $module_centre $module] 0]] [ord::dbu_to_microns [lindex [dict get $module_centre $module] 1]] um"
}

set unplaced {}
foreach inst $created {
  set module [module_of [$inst getName]]
  if {$module ne "" && [dict exists $module_centre $module]} {
    $inst setLocation {*}[dict get $module_centre $module]
    $inst setPlacementStatus PLACED
  } else {
    lappend unplaced $inst
  }
}
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set later {}
  set found {}
  foreach inst $unplaced {
    set place [neighbours_mean $inst]
    if {[llength $place]} {
      lappend found $inst $place
    } else {
      lappend later $inst
    }
  }
  foreach {inst place} $found {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced]} {
  error "eco.tcl: [llength $unplaced] new cells have no placed neighbour"
}
for {set round 0} {$round < 8} {incr round} {
  set moves {}
  foreach inst $created {
    lappend moves $inst [neighbours_mean $inst 0]
  }
  foreach {inst place} $moves {
    if {[llength $place]} {
      $inst setLocation {*}$place
    }
  }
}

# The clock port that a clock pin hangs on, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

# Clock pins of macros and partitions reached from a clock net through buffers, inverters
# and clock gates.
proc clock_macros {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(fakeram|gpf_bank)} $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_macros [$output getNet]]
        }
      }
    }
  }
  return $found
}

# CLOCK GATES OF THE PATCH
# A new gate hangs on the leaf of its sibling in the tree, unless that leaf also feeds a
# macro's clock. It then moves to the nearest leaf buffer that drives start gates of the same
# clock and no macro, because on leaf 56 the limit gate's load delayed the staging SRAMs'
# clock by 7 ps and cost their write data 5.5 ps of hold.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $gate_leaves [$net getName]]} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[llength [clock_macros $net]]} continue
  dict set gate_leaves [$net getName] [list $driver [clock_root [$inst findITerm CLK]]]
}

set gates {}
foreach inst $created {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set macros [clock_macros $net]
  if {![llength $macros]} continue
  set root [clock_root $clock]
  lassign [$inst getLocation] x y
  set best {}
  set distance {}
  dict for {name leaf} $gate_leaves {
    lassign $leaf driver leaf_root
    if {$leaf_root ne $root} continue
    lassign [$driver getLocation] dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $name
    }
  }
  if {$best eq ""} {
    error "eco.tcl: no leaf of $root without a macro for [$inst getName]"
  }
  $clock disconnect
  $clock connect [$block findNet $best]
  puts "ECO: [$inst getName] moves from [$net getName] (feeds [llength $macros] macros) to $best"
}

# A new gate drives one buffer and the buffer its flops, as the gates of the tree do. The
# gates first drove their 24 flops alone, which gave the flops 77 ps of slew at TT.
set clock_buffers 0
foreach inst $gates {
  $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_R]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] ${eco_prefix}_clock_buffer_$clock_buffers]
  set output [odb::dbNet_create $block ${eco_prefix}_clock_net_$clock_buffers]
  $output setSigType CLOCK
  $gated setSigType CLOCK
  set xs {}
  set ys {}
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] sx sy
    lappend xs $sx
    lappend ys $sy
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  puts "ECO: [$inst getName] drives [$buffer getName], which drives [llength $sinks] flops"
  incr clock_buffers
}

# LEGAL PLACES
# Every start cell is locked while the new cells are legalized, and fillers make room. The new
# cells get two free sites on each side, since packed at full density around the register
# file they left 202 router violations inside 10 um there.
remove_fillers
set new_names [lmap inst $created {$inst getName}]
set_placement_padding -instances [get_cells $new_names] -left 2 -right 2
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# SCAN ENABLE AND CLOCK DOMAINS
# A new scan flop or clock gate takes its scan enable beside the nearest start flop. Hung on
# that flop's own leaf of the scan_en tree, the new loads cost the scan_en path 29 ps, so
# each leaf buffer gets a twin fed from its input, which drives the new pins alone.
set start_scan {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]} {
    lappend start_scan $inst
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  set distance {}
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set best $other
    }
  }
  return $best
}

set new_flops {}
set enable_groups {}
foreach inst $created {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set source [nearest $inst $start_scan]
    dict lappend enable_groups [[[$source findITerm SE] getNet] getName] [$inst findITerm SE]
  }
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
}

set twins 0
foreach leaf [dict keys $enable_groups] {
  set net [$block findNet $leaf]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set pins [dict get $enable_groups $leaf]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    foreach pin $pins {
      $pin connect $net
    }
    continue
  }
  set feed [[$driver findITerm A] getNet]
  for {set first 0} {$first < [llength $pins]} {incr first 24} {
    set group [lrange $pins $first [expr {$first + 23}]]
    set twin [odb::dbInst_create $block [$driver getMaster] ${eco_prefix}_scan_enable_$twins]
    set output [odb::dbNet_create $block ${eco_prefix}_scan_enable_net_$twins]
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach pin $group {
      $pin connect $output
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $twin setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $twin setPlacementStatus PLACED
    incr twins
  }
}
puts "ECO: $twins scan enable buffers for [llength [dict keys $enable_groups]] leaves"

# SCAN CHAINS
# The chains are walked from their scan inputs. Each new flop goes right after the nearest
# flop of its own clock domain, on one of the chains that have taken the fewest new flops so
# far, so the lengths stay within one flop of each other and no chain changes clock tree
# where it did not before.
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

set chains 16
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set found [next_in_chain $net]
    if {![llength $found]} break
    set inst [lindex $found 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set members $chain $flops
  dict set added $chain 0
}

set flop_domain {}
foreach chain [dict keys $members] {
  foreach inst [dict get $members $chain] {
    dict set flop_domain [$inst getName] [list $chain [clock_root [$inst findITerm CLK]]]
  }
}

set ordered [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
}}} $new_flops]

foreach inst $ordered {
  set domain [clock_root [$inst findITerm CLK]]
  set fewest {}
  foreach chain [dict keys $members] {
    set count [dict get $added $chain]
    set own {}
    foreach flop [dict get $members $chain] {
      if {[lindex [dict get $flop_domain [$flop getName]] 1] eq $domain} {
        lappend own $flop
      }
    }
    if {![llength $own]} continue
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
      set choices [list $chain $own]
    } elseif {$count == $fewest} {
      lappend choices $chain $own
    }
  }
  if {$fewest eq ""} {
    error "eco.tcl: no chain holds a flop clocked from $domain"
  }
  set best {}
  set best_chain {}
  foreach {chain own} $choices {
    set candidate [nearest $inst $own]
    lassign [$candidate getLocation] cx cy
    lassign [$inst getLocation] x y
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $candidate $d]
      set best_chain $chain
    }
  }
  set previous [lindex $best 0]

  # The flop takes its place after the one before it, whose follower then reads the new
  # flop. Buffers that served only the old link are removed.
  set previous_net [[$previous findITerm QN] getNet]
  set follower [next_in_chain $previous_net]
  [$inst findITerm SI] connect $previous_net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${eco_prefix}_scan_[$inst getName]]
    [$inst findITerm QN] connect $output
  }
  if {[llength $follower]} {
    set pin [lindex $follower 1]
    release_pin $pin
    $pin connect $output
  } else {
    error "eco.tcl: [$previous getName] ends chain $best_chain with no follower"
  }

  set flops [dict get $members $best_chain]
  set at [lsearch -exact $flops $previous]
  dict set members $best_chain [linsert $flops [expr {$at + 1}] $inst]
  dict set flop_domain [$inst getName] [list $best_chain $domain]
  dict incr added $best_chain
  puts "ECO: scan chain $best_chain takes [$inst getName] after [$previous getName] ($domain)"
}
puts "ECO: new scan flops by chain: $added"

# PORT BUFFERS
# As in the top's final hook, every input that now reaches anything but a buffer or an
# inverter gets a buffer of its own (the register port's write data bits 8 to 23). Where the
# port also feeds start cells, the buffer takes only the new loads, so that the port's
# existing paths keep their timing (the host inputs, whose repair left an inverter there).
# With ECO_TAP_OLD_NETS set, the taps below serve such ports.
set tap_old [expr {[info exists ::env(ECO_TAP_OLD_NETS)] && $::env(ECO_TAP_OLD_NETS)}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare {}
  set old 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend bare [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if {[dict exists $start_status [$inst getName]]} {
      set old 1
    }
  }
  if {![llength $bare] || ($old && $tap_old)} continue
  if {$old} {
    insert_buffer -load_pins $bare -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${eco_prefix}_port_buffer \
      -net_name ${eco_prefix}_port_net
    puts "ECO: buffer on input [$bterm getName] for [llength $bare] new loads"
  } else {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${eco_prefix}_port_buffer \
      -net_name ${eco_prefix}_port_net
    puts "ECO: buffer on input [$bterm getName]"
  }
}

# TAPS ON OLD NETS
# With ECO_TAP_OLD_NETS set, a net that a start cell or an input port drives, and that feeds
# start cells and new cells, reaches its new loads through one buffer placed beside its
# driver. The old net then keeps its wire and is held through repair, which works on the new
# side alone. In the release 1.4 stage, repair without taps put a hold buffer on
# host_link_up[0] ahead of its old inverter, which cost the input clock gate's enable 32 ps,
# and holding the old nets with the new loads on them left host_valid[0] with 21 fF.
set taps 0
if {$tap_old} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getBBox]
      }
    }
    set old_load 0
    set new_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set start [dict exists $start_status [$inst getName]]
      if {[$iterm isOutputSignal]} {
        if {$start} {
          set driver [$inst getBBox]
        }
      } elseif {$start} {
        set old_load 1
      } elseif {[[$iterm getMTerm] getName] ni {SI SE} && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend new_loads $iterm
      }
    }
    if {$driver eq "" || !$old_load || ![llength $new_loads]} continue
    set pins [lmap iterm $new_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${eco_prefix}_tap -net_name ${eco_prefix}_tap_net
    set tap_net [[lindex $new_loads 0] getNet]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    $tap setLocation [$driver xMin] [$driver yMin]
    $tap setPlacementStatus PLACED
    incr taps
  }
}
puts "ECO: $taps taps on old nets"

# REPAIR OF THE NEW LOGIC
# The copied gates come with the sizes that synthesis gave them without wires. The changed
# nets are routed globally, and repair then mends slew, capacitance, setup and hold with
# every start cell held as it is, and every net between start cells alone. Setup is repaired
# to 80 ps, above release 1.2's worst core path (75 ps here), since at 0 the counts' 24-bit
# step and compare came out at 58 ps and set the top's figure. The new buffers are legalized
# like the other new cells.
eco_global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# With taps, every net that a start cell or an input port drives is held wherever it still
# feeds a start cell.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set own 1
  set old_driver [expr {[llength [$net getBTerms]] > 0}]
  set old_load 0
  foreach iterm [$net getITerms] {
    set start [dict exists $start_status [[$iterm getInst] getName]]
    if {!$start} {
      set own 0
    } elseif {[$iterm isOutputSignal]} {
      set old_driver 1
    } else {
      set old_load 1
    }
  }
  if {$own || ($tap_old && $old_driver && $old_load)} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] nets between start cells held"
repair_design
repair_timing -setup -setup_margin 80
# The hold margin is just under zero, as in the flow. At zero or above, repair pads every end
# that meets hold narrowly, which gave 3,978 hold buffers at 2 ps.
repair_timing -hold -hold_margin -1
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [$inst getName] ni $new_names} {
    lappend repaired [$inst getName]
  }
}
if {[llength $repaired]} {
  set_placement_padding -instances [get_cells $repaired] -left 2 -right 2
}
puts "ECO: [llength $repaired] cells added by repair"
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement

# ROUTING
# The router places what changed, routes the changed nets to the end and extracts them.
eco_route
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_regs.*]] -format end -digits 1 -group_path_count 5

# HOLD AT THE NEW SCAN LINKS
# The top's final hook gives a hold cell to every scan data pin with less than 15 ps of hold
# slack once the wires are extracted. The same rule holds here for the links that the ECO
# made: the new flops' scan pins and the pins that now follow a new flop.
# The timer gives names without the escapes that the database may hold. A path from a port
# counts as an old link at its start.
proc pin_owner {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return PORT
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  return $inst
}

proc is_start {inst} {
  expr {$inst eq "PORT" || [dict exists $::start_status [$inst getName]]}
}

# A link still below 15 ps once its cell is routed gets another, up to three in all. One
# cell left the release 1.4 stage's new flop in_held of host 2 at -5.5 ps, on 58 ps of skew
# from host 0's gated tree.
for {set round 0} {$round < 3} {incr round} {
  set hold_pins {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] -scenes $scene \
                    -group_path_count 5000 -endpoint_path_count 1 -slack_max 15] {
      set pin [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set owner [pin_owner $pin]
      set from [pin_owner $start]
      if {$owner eq "NULL" || $owner eq "PORT" || $from eq "NULL"} {
        error "eco.tcl: the cells of the hold path from $start to $pin are not found"
      }
      if {![is_start $owner] || ![is_start $from]} {
        if {$pin ni $hold_pins} {
          lappend hold_pins $pin
        }
      }
    }
  }
  if {![llength $hold_pins]} break
  eco_open
  foreach pin $hold_pins {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name ${eco_prefix}_link_hold \
      -net_name ${eco_prefix}_link_hold_net
    puts "ECO: hold cell ahead of $pin"
  }
  eco_route
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# FILL AND SAVE
filler_placement $filler_masters
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
