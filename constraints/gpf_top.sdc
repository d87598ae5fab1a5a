source /opt/signoff/sdc.tcl

# MODE
# The mode files name func, shift or mbist before they read this file. The flow reads it
# alone, and then scan_en and test_mode stay free, so that shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift mbist}} {
  error "gpf_top.sdc: unknown mode $sdc_mode"
}
set functional [expr {$sdc_mode ne "shift"}]

# CORE CLOCK
# Shift runs every clock but tck from the tester at 100 MHz.
set core_period 1176
if {!$functional} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# REGISTER PORT CLOCK
set reg_period 10000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# TAP CLOCK
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The top's SRAMs have typical views only, so their delays take 10% each way.
foreach macro {fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# TEST CONTROLS
# Every SRAM wrapper's BIST select comes from a register of its engine, so no static select
# exists and mbist is timed as func.
if {$sdc_mode in {func mbist}} {
  # Scan is off in functional and BIST operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Shift holds the scan enable and the test mode for the whole load and unload.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set tck_outside [at_mean_arrival tck]

# HOST PORTS
# In shift the tester drives and reads every port but the TAP's, and takes half of each
# shift cycle outside.
set host_inputs [get_ports {host_valid* host_data* host_strb* host_addr* host_last* host_barrier* host_domain* host_link_up*}]
set host_outputs [get_ports {host_ready* host_cmp_valid* host_cmp_domain*}]
set host_budget [expr {$functional ? 530 : $core_period / 2}]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# MEDIA PORT
set media_inputs [get_ports {media_ready media_ack_valid media_ack_id*}]
set media_outputs [get_ports {media_valid media_data* media_strb* media_addr* media_last media_id*}]
set media_budget [expr {$functional ? 470 : $core_period / 2}]
set_input_delay {*}$core_outside -max $media_budget $media_inputs
set_input_delay {*}$core_outside -min 0 $media_inputs
set_output_delay {*}$core_outside -max $media_budget $media_outputs
set_output_delay {*}$core_outside -min 0 $media_outputs

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* cfg_error}]
set_input_delay {*}$reg_outside -max 5000 $cfg_inputs
set_input_delay {*}$reg_outside -min 0 $cfg_inputs
set_output_delay {*}$reg_outside -max 5000 $cfg_outputs
set_output_delay {*}$reg_outside -min 0 $cfg_outputs

# TEST ACCESS PORT
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -max 20000 $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs
# TDO leaves a falling-edge flop, so its budget counts to the next falling edge.
set_output_delay {*}$tck_outside -clock_fall -max 20000 [get_ports tap_tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tap_tdo]

# SCAN PORTS
# The tester takes half of each shift cycle outside. The flow times the ports at the same
# share of the core period, so that the first and last flop of each chain get hold repair.
# There scan_en and test_mode are free as well, and their trees get the whole cycle.
if {$sdc_mode in {flow shift}} {
  set scan_share [expr {$core_period / 2}]
  set_input_delay {*}$core_outside -max $scan_share [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
  if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
    # One chain opens with the register port's reg_clk flops, which the flow would time from
    # a core_clk input under the core-to-register-port bound. Shift mode times that entry
    # against the tester.
    set_false_path -from [get_ports scan_in*] -to [get_clocks reg_clk]
  }
  set_output_delay {*}$core_outside -max $scan_share [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
} else {
  # In func and mbist the chains stand still with scan_en low. Their ports are bounded to
  # one core cycle, so that they stay constrained, and have no hold check.
  set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $core_period
  set_false_path -hold -from [get_ports scan_in*]
  # Scan outputs, as the inputs.
  set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $core_period
  set_false_path -hold -to [get_ports scan_out*]
}

# RESETS
# Each reset pin is asserted asynchronously and enters its own domain through a
# synchronizer, so it is bounded to one cycle of that domain and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
# Register port reset, as the core reset.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
set_false_path -hold -from [get_ports reg_rst_n]
# trst_n clears the TAP flops directly and resets the BIST status synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]

# REGISTER PORT CROSSINGS
# The register port hands a request to the core by a synchronized level, and the core
# answers by another. The request fields and the answer are held words, read only once
# their level has been synchronized, so each path is bounded to one core cycle and has no
# hold check. In shift, core_clk and reg_clk come from one tester clock and a chain may pass
# between their trees through a lockup latch, so there only the handshake's own endpoints
# keep the bound.
if {$functional} {
  set to_core [get_clocks core_clk]
  set to_reg [get_clocks reg_clk]
} else {
  set to_core [get_cells {*u_request_sync.stage1* *u_reg_port.core_write* *u_reg_port.core_addr* *u_reg_port.core_wdata*}]
  set to_reg [get_cells {*u_ack_sync.stage1* *u_reg_port.cfg_rdata* *u_reg_port.cfg_error*}]
}
# Request level and fields, reg_clk to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $to_core $core_period
set_false_path -hold -from [get_clocks reg_clk] -to $to_core
# Acknowledge level and answer, core_clk to reg_clk.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $to_reg $core_period
set_false_path -hold -from [get_clocks core_clk] -to $to_reg

# BIST CROSSINGS
# The TAP's start level enters the core through a synchronizer. The BIST status returns
# through a synchronizer, and the fail bits are quasi-static, read only behind their
# synchronized done bits. Both directions are bounded to one core cycle.
# BIST start, tck to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# BIST status, core_clk to tck.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
