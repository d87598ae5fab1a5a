# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M6, which are
# near M5's 19 ohm/um, so the tree is built and repaired against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the seven SRAMs a macro tree of their own, clocked well ahead
# of the flops that read and write them, which costs hold buffers on every SRAM input. They
# come off the clock here and join a leaf of the register tree after it is built.
set ::bank_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::bank_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the clock: [llength $::bank_sram_clocks]"
