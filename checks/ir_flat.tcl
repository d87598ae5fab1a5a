# LAYOUT
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $::env(IR_WORK)/junctions.lef
read_def $::env(IR_WORK)/flat.def

# LAYER RESISTANCE
# The kit's technology LEF gives no RESISTANCE on any layer, so the wires and vias take the
# platform's setRC.tcl (kohm per um of a minimum-width wire, kohm per cut), which the flow's
# own drop analysis also reads. setRC.tcl stops at M7 and V8. M8 and M9 take the extraction
# rules' resistance of a 0.04 um wire (rcx_patterns.rules, Metal 8 and Metal 9 RESOVER):
# 8.44656e-3 and 8.89465e-3 kohm per um, so 0.338 and 0.356 ohm a square. The sign-off's
# drop analysis gives them M7's 0.401 ohm a square, 13 to 19% more.
set_cmd_units -resistance kohm -distance um
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# SUPPLIES AND CELL POWER
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
set powers [open $::env(IR_WORK)/power.tsv]
gets $powers
while {[gets $powers line] >= 0} {
  lassign [split $line \t] instance watts
  set_pdnsim_inst_power -inst $instance -power $watts
}
close $powers

# DROP OF EACH NET
# The flat DEF has no supply pins, so each net is fed at its bump points alone.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_WORK)/$net.vsrc -voltage_file $::env(IR_WORK)/$net.voltage.csv
}
