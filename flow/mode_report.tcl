# Setup and hold of one mode at one corner, on a saved stage of the flow

# One corner alone
# A session with both corners loaded gives a generated clock the latency of
# one corner up to its source and of the other below it, so every mode is
# judged here with only its own corner's views read.
set mode $::env(MODE_NAME)
set corner $::env(MODE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MODE_DB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics $::env(MODE_PARASITICS)

# Worst endpoint of each path group
# Recovery and removal fall in group asynchronous, and set_max_delay paths
# in group path delay. Each is kept apart so that the figures compare with
# the sign-off items.
set slacks {}
foreach {kind delay} {max max min min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -format end -group_path_count 1 -digits 4
  }
  foreach {line check group} [regexp -all -inline -line {^\S+/(setup|hold) group (.+)$} $text] {
    set start [string first $line $text]
    if {![regexp {(-?\d+\.\d+) \((MET|VIOLATED)\)} [string range $text $start end] all slack]} {
      error "mode timing: no slack for group $group in $mode at $corner"
    }
    set class [expr {$group eq "asynchronous" ? ($kind eq "max" ? "recovery" : "removal") : ($kind eq "max" ? "setup" : "hold")}]
    if {![dict exists $slacks $class] || $slack < [dict get $slacks $class]} {
      dict set slacks $class $slack
    }
  }
}
foreach class {setup hold} {
  if {![dict exists $slacks $class]} {
    error "mode timing: no $class paths in $mode at $corner"
  }
}

# Counts of endpoints that miss
set failing_setup [sta::endpoint_violation_count max]
set failing_hold [sta::endpoint_violation_count min]

set report $::env(MODE_REPORT)
set out [open $report w]
puts $out "mode $mode corner $corner parasitics [string trimleft $::env(MODE_PARASITICS) -]"
puts $out "design $::env(MODE_DB)"
puts $out "constraints $::env(MODE_SDC)"
foreach class {setup hold recovery removal} {
  if {[dict exists $slacks $class]} {
    puts $out "$class [dict get $slacks $class]"
  } else {
    puts $out "$class none"
  }
}
puts $out "failing endpoints setup $failing_setup hold $failing_hold"
close $out
report_tns -digits 4 >> $report
report_checks -path_delay max -format end -group_path_count 1 -digits 4 >> $report
report_checks -path_delay min -format end -group_path_count 1 -digits 4 >> $report
report_checks -path_delay max -group_path_count 1 -sort_by_slack -digits 4 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1 -sort_by_slack -digits 4 >> $report

set figures {}
foreach class {setup hold recovery removal} {
  lappend figures $class [expr {[dict exists $slacks $class] ? [dict get $slacks $class] : "none"}]
}
puts "mode timing: $mode $corner $figures failing setup $failing_setup hold $failing_hold"
