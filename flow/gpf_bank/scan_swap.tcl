# SCAN FLOPS
# Every flop becomes its scan twin of the same size and Vt, under its own name, with the scan
# enable joined now so that placement and repair see its load. DFFHQN and SDFH both store
# the complement at QN, so the function is kept. The twin has more pins, so the database
# can't swap the master in place: the flop is removed and made again. Scan inputs stay
# open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    set name [$inst getName]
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
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan_swap.tcl: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "Scan flops: $swapped"
