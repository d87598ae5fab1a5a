# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the final drop analysis stops on the
# straps there. They take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ECO ON THE ROUTED TOP
# Two kinds of miss are left once the top is routed, and this hook mends them on the routed
# layout before the final database is written: cells are added, placed and routed, and
# nothing else moves.
set block [ord::get_db_block]
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
    lappend filler_masters [$master getName]
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(ECO_ROUTE_TCL)
eco_open

# PORT BUFFERS
# Repair after the tree can split a port's loads so that a gate hangs on the pin itself
# (host_valid[3] and host_link_up[3] in the first full sign-off). Each input that reaches
# anything but a buffer or an inverter gets a buffer of its own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_port_buffer \
      -net_name eco_port_net
    puts "ECO: buffer on input [$bterm getName]"
  }
}

# HOLD AT THE SCAN INPUTS
# A scan input's budget allows 0 ps of hold, and the flow's hold margin of -1 ps left ends
# that miss by a few ps once the wires are extracted (5.3 ps at SS from scan_in[13] in the
# first full sign-off). Every scan input end with less than 15 ps of hold slack in either
# corner gets a hold cell ahead of its pin. Shift runs at 100 MHz, so setup is not at risk.
# The same holds for a flop's scan data pin fed straight from the flop before it in its
# chain, which is also timed in the functional mode (the media port's skid registers had
# 1.7 ps at FF in the ninth full sign-off). Those ends get a hold cell below 15 ps too.
set hold_pins {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -from [get_ports scan_in*] -scenes $scene \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max 15] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $hold_pins} {
      lappend hold_pins $pin
    }
  }
  foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] -scenes $scene \
                  -group_path_count 5000 -endpoint_path_count 1 -slack_max 15] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $hold_pins} {
      lappend hold_pins $pin
    }
  }
}

# HOLD AT THE HOST AND MEDIA INPUTS
# Their budgets allow 0 ps of hold too. With registers that store their complement the host
# data inputs came out at +6.6 ps at FF here, +3.4 ps in the sign-off and -5.1 ps in flat
# timing of both levels (run 11 of the top). Every register data pin behind these inputs
# with less than 15 ps of hold slack at FF gets a hold cell as well, unless its setup slack
# at SS is under 60 ps, which a hold cell of about 25 ps at SS could use up.
foreach path [find_timing_paths -path_delay min -from [get_ports {host_* media_*}] -scenes fast \
                -group_path_count 5000 -endpoint_path_count 1 -slack_max 25] {
  set pin [get_full_name [get_property $path endpoint]]
  if {![string match */D $pin] || $pin in $hold_pins} continue
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -scenes slow] 0] slack]
  if {$setup ne "" && $setup < 60} continue
  lappend hold_pins $pin
}

foreach pin $hold_pins {
  insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name eco_hold \
    -net_name eco_hold_net
  puts "ECO: hold cell ahead of $pin"
}

# PLACE AND ROUTE THE NEW CELLS
eco_route

# FILLERS
# The incremental placement takes every filler out, and without them the n-wells of the
# rows reach no tap (11,952 wells in the second full sign-off). The rows are filled again
# with the masters that the flow had used.
filler_placement $filler_masters
check_placement
puts "ECO: rows filled again with $filler_masters"
report_worst_slack -min -digits 1
report_checks -path_delay min -from [get_ports scan_in*] -digits 1 -format end
report_checks -path_delay min -to [get_pins -hierarchical */SI] -digits 1 -format end
