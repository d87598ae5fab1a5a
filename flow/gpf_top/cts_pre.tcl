# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M7, near M5's
# 19 ohm/um, so it is built and repaired against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the three SRAMs on a macro tree of their own, clocked well
# ahead of the flops around them, which costs hold buffers on every SRAM input. They come
# off the clock here and join a leaf of the register tree once it is built. The partitions
# stay on the tree, which balances them by the insertion delay of their timing views.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::top_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::top_sram_clocks] != 3} {
  error "cts_pre.tcl: [llength $::top_sram_clocks] SRAM clock pins found, not 3"
}
puts "SRAM clock pins taken off the clock: [llength $::top_sram_clocks]"
