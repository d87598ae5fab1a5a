source /opt/signoff/sdc.tcl

# MODE
# Sign-off names func, shift or mbist. The flow names none, and then scan_en and test_mode
# stay free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set period 1176
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays take 10% each way.
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# TEST CONTROLS
# The BIST select of the SRAM wrappers comes from registers, so both of its paths are timed
# in every mode.
if {$mode in {func mbist}} {
  # Scan is off in functional and BIST operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift holds the scan enable and the test mode for the whole load and unload.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # Scan enable changes only between shift cycles at 100 MHz, so its tree gets eight core
  # periods (9.4 ns) for setup, and hold stays on the launching edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# PORT LOADS AND DRIVERS
# The partition's timing views are written without drivers, because a view would count the
# clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides. The top gets 700 ps of the cycle between its
# register and the pin, the partition the remaining 476 ps.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 700 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
