# WORDS
# extra_libs are read after the macros (a partition's view), allow takes cells off the list
# of barred cells, policy is free or keep, and keep_polarity names the registers that store
# the RTL's own value under free.
array set option {blackbox {} include {} extra_libs {} allow {} policy free keep_polarity {} threads 1}
array set option $argv
foreach key {top files sdc out libdir lefdir vt macros} {
  if {![info exists option($key)]} { error "synth.tcl: no value for $key" }
}
if {$option(policy) ni {free keep}} {
  error "synth.tcl: policy $option(policy) is neither free nor keep"
}
if {$option(policy) eq "keep" && [llength $option(keep_polarity)]} {
  error "synth.tcl: keep_polarity serves the free policy only"
}
file mkdir $option(out)
set_thread_count $option(threads)

# LIBRARIES
# The first Vt named gives the flops and clock buffers, and its Liberty sets the units.
foreach vt $option(vt) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [lsort [glob $option(libdir)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
foreach macro $option(macros) {
  read_liberty $option(libdir)/$macro.lib
}
foreach lib $option(extra_libs) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the flow swaps every DFFHQN for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
if {[llength $option(allow)]} {
  unset_dont_use $option(allow)
}

read_lef $option(lefdir)/asap7_tech_1x_201209.lef
foreach vt $option(vt) {
  set tag [string map {VT {}} $vt]
  read_lef $option(lefdir)/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $option(macros) {
  read_lef $option(lefdir)/$macro.lef
}
set_wire_rc -signal -layers {M2 M3 M4 M5}

# SOURCES
foreach box $option(blackbox) {
  read_rtl -blackbox $box
}
foreach folder $option(include) {
  read_rtl -include $folder
}
read_rtl -top $option(top) $option(files)

# REGISTERS AND CLOCK GATES
# Under free a register may store the complement of its RTL value, so that its QN pin gives
# the true value and the inversion joins the logic ahead of its D pin. The kit's flops have
# QN only, and a register that stores its own value needs an inverter for each reader of
# the true value. This policy also joins equal registers, so every register that
# keep_polarity names is held with set_dont_touch, which keeps it apart and stores its own
# value. Under keep every register keeps its name and its own value, so that the sign-off's
# RTL check pairs it one to one.
if {$option(policy) eq "keep"} {
  set_design_rules -same_polarity
  set_register_policy keep
  set_keep_registers
} else {
  set_register_policy free
}
puts "Register policy: $option(policy)"
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

link_design $option(top)
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
set held {}
foreach pattern $option(keep_polarity) {
  set matched [get_cells -hierarchical -filter "ref_name == register" $pattern]
  if {![llength $matched]} {
    error "synth.tcl: keep_polarity $pattern matches no register"
  }
  lappend held {*}$matched
}
if {[llength $held]} {
  set_dont_touch $held
}
puts "Registers that keep their polarity: [llength $held]"

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff $option(sdc)
synthesize -effort high -stages $option(out)/stages

# RESULTS
write_netlist $option(out)/$option(top).v
report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cells.txt
report_estimate -path_count 4 > $option(out)/estimate.txt
report_checks -path_count 20 > $option(out)/paths.txt
write_register_record $option(out)/registers.tsv
write_register_record -stored $option(out)/stored.tsv
