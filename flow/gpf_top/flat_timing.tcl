# FLAT DESIGN
# Both levels' routed netlists are linked into one design, so that every register of the
# top and of the four partitions is timed with its own tree. One mode and one corner a session.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gpf_top

# PARASITICS
# The top's wires, then each partition copy's own, under its instance.
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(BANK_SPEF)
}

# CONSTRAINTS
# The mode's own file, as the sign-off reads it, with the tree built. The partitions' SRAMs
# have typical views only, so they take the same 10% as the top's.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
if {$sdc_mode ne $mode} {
  error "$::env(FLAT_SDC) gives mode $sdc_mode, not $mode"
}
foreach macro {fakeram_256x128 fakeram_32x46 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# PATHS ACROSS THE PARTITION BOUNDARY
set boundary [get_pins -filter "name != core_clk" {u_bank0/* u_bank1/* u_bank2/* u_bank3/*}]
with_output_to_variable text {
  puts "Flat timing of $mode at $corner, [llength [get_cells -hierarchical *]] cells"
  foreach check {max min} {
    report_checks -path_delay $check -through $boundary -group_path_count 10 -format end
    report_checks -path_delay $check -through $boundary -fields {slew cap} -digits 1
    report_checks -path_delay $check -group_path_count 5 -format end
    report_worst_slack -$check -digits 1
  }
}
set report $::env(FLAT_REPORT)
set out [open $report.part w]
puts $out $text

# WORST ENDS
# Setup stands for every late check (setup, recovery, clock gating) and hold for every early
# one. A check with no constrained path is written as none.
foreach {check name} {max setup min hold} {
  set slack [worst_slack -$check]
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  if {abs($slack) > 1e9 || [llength $ends] == 0} {
    puts $out "flat $mode $corner $name none"
    continue
  }
  set end [lindex $ends 0]
  puts $out [format "flat %s %s %s %.3f ps at %s from %s" $mode $corner $name $slack \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}

# INSERTION DELAY AND SKEW ACROSS BOTH LEVELS
# Arrival of the rising edge of core_clk at every register clock pin, of the top and of
# each partition.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e5} continue
  set level top
  if {[regexp {^(u_bank[0-3])/} [get_full_name $pin] -> instance]} {
    set level $instance
  }
  dict lappend arrivals $level $arrival
}
set all {}
set top_mean [expr {[tcl::mathop::+ {*}[dict get $arrivals top]] / [llength [dict get $arrivals top]]}]
foreach level [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $level]]
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "core_clk %-8s registers %6d  insertion %6.1f .. %6.1f ps  skew %5.1f ps  mean %6.1f ps (%+.1f to the top's)" \
    $level [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    $mean [expr {$mean - $top_mean}]]
}
foreach pin [get_pins {*u_macro/clk}] {
  puts $out [format "core_clk %-52s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

set all [lsort -real $all]
puts $out [format "core_clk both levels registers %6d  insertion %6.1f .. %6.1f ps  skew %5.1f ps" [llength $all] \
  [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

# PORT REFERENCE
# The port budgets count from the register that the constraints' helper finds nearest the
# mean arrival. Here that mean takes the partitions' registers too, where the sign-off of the
# top, which sees each partition as a macro, takes the top's alone.
set reference [lindex [at_mean_arrival core_clk] 3]
if {$reference eq ""} {
  puts $out "core_clk port reference none"
} else {
  set arrival [get_property $reference arrival_max_rise]
  puts $out [format "core_clk port reference %s %6.1f ps (%+.1f to the top's mean)" [get_full_name $reference] \
    $arrival [expr {$arrival - $top_mean}]]
}

close $out
file rename -force $report.part $report
puts "Flat timing of $mode at $corner written to $report"
