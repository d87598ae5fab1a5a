# WORDS
# extra_libs are read after the macros (a partition's view), allow takes cells off the list
# of barred cells.
array set option {blackbox {} include {} extra_libs {} allow {} threads 1}
array set option $argv
foreach key {top files sdc out libdir lefdir vt macros} {
  if {![info exists option($key)]} { error "synth.tcl: no value for $key" }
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
# Registers keep their names and polarity, so that the sign-off's RTL check and the
# equivalence checker pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

link_design $option(top)
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff $option(sdc)
synthesize -stages $option(out)/stages

# RESULTS
write_netlist $option(out)/$option(top).v
report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cells.txt
report_estimate -path_count 4 > $option(out)/estimate.txt
report_checks -path_count 20 > $option(out)/paths.txt
write_register_record $option(out)/registers.tsv
