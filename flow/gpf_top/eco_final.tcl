# TOP LAYER RESISTANCE
# The ECO's layout has had its repairs in flow/gpf_top/eco.tcl, so its final step only gives
# M8 and M9 the resistance of the kit's extraction rules, as the top's own final hook does.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
