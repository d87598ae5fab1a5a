# SCAN FLOPS
# Every flop but those of the TAP and of the synchronizers becomes its scan twin of the
# same size and Vt, under its own name, with the scan enable joined now so that placement
# and repair see its load. DFFHQN and SDFH both store the complement at QN, so the function
# is kept. The twin has more pins, so the flop is removed and made again. Scan inputs stay
# open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} continue

  # The TAP resets on trst_n, for which no scan flop has a pin, and a synchronizer stage
  # must keep a plain flop between the clock domains.
  if {[string match u_tap.* $name] || [regexp {sync\.stage[12]\W} $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "scan_swap.tcl: $name is a $master, which has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped, flops left out of the chains: $kept"
