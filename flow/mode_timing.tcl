# Hold repair and setup check in every sign-off mode

# Timing modes
# The first mode that is set takes over the stage's constraints and its
# corner scenes, so the flow's own SDC comes first, as mode flow. Every other
# mode gets a scene at each corner.
proc add_timing_mode {mode sdc} {
  set first [expr {[get_name [lindex [get_modes] 0]] eq "default"}]
  set_mode $mode
  if {!$first} {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc mode_sdc {mode} {
  file join [file dirname $::env(FLOW_DIR)] constraints ifp_$mode.sdc
}

proc cell_count {} {
  llength [[ord::get_db_block] getInsts]
}

# Hold pass per mode, then setup
# Each pass adds one mode's constraints and repairs hold, with the modes of
# the earlier passes still timed, so that no pass undoes another. The scan
# enable tree and the test-mode reset bypass are timed in mode shift alone.
proc repair_modes {stage parasitics} {
  set ::clock_tree_built 1
  add_timing_mode flow $::env(FLOW_SDC_FILE)
  set lines {}
  foreach mode {full low shift} {
    add_timing_mode $mode [mode_sdc $mode]
    estimate_parasitics $parasitics
    set before [cell_count]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    repair_timing_helper -hold
    lappend lines [format "hold pass %-5s  worst hold of the modes so far %7.4f ns, %4d cells added" \
      $mode $worst [expr {[cell_count] - $before}]]
  }

  set before [cell_count]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  repair_timing_helper -setup
  lappend lines [format "setup pass       worst setup of all modes      %7.4f ns, %4d cells added" \
    $worst [expr {[cell_count] - $before}]]

  # Legalize the new cells
  # On global routes the moved cells are routed again, as the flow's own
  # repair step does.
  if {$parasitics eq "-global_routing"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    write_guides $::env(RESULTS_DIR)/route.guide
  } else {
    detailed_placement
  }
  check_placement
  estimate_parasitics $parasitics
  lappend lines [format "after repair     worst setup %.4f ns, worst hold %.4f ns, all modes at both corners" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set out [open $::env(REPORTS_DIR)/${stage}_mode_repair.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]

  # The stage writes the flow's constraints for the steps after it
  set_mode flow
}

# Judge each mode at each corner
# A snapshot of the stage is timed in a session of its own for every mode
# and corner, with one corner's views loaded.
proc report_modes {stage parasitics} {
  set snapshot $::env(OBJECTS_DIR)/${stage}_modes.odb
  write_db $snapshot
  set rows {}
  foreach mode {full low shift} {
    foreach corner $::env(CORNERS) {
      set report $::env(REPORTS_DIR)/${stage}_mode_${mode}_$corner.rpt
      # Named apart from the stage logs, which the flow's summary takes
      # for logs of its own steps
      set log $::env(LOG_DIR)/${stage}_mode_${mode}_$corner.txt
      file delete $report
      set ::env(MODE_NAME) $mode
      set ::env(MODE_CORNER) $corner
      set ::env(MODE_DB) $snapshot
      set ::env(MODE_SDC) [mode_sdc $mode]
      set ::env(MODE_PARASITICS) $parasitics
      set ::env(MODE_REPORT) $report
      if {[catch {exec {*}$::env(OPENROAD_CMD) $::env(FLOW_DIR)/mode_report.tcl > $log 2>@1}]} {
        error "mode timing: the session for $mode at $corner failed, see $log"
      }
      set figures {}
      set in [open $report]
      foreach line [split [read $in] \n] {
        if {[regexp {^(setup|hold|recovery|removal) (\S+)$} $line all class slack]} {
          dict set figures $class $slack
        } elseif {[regexp {^failing endpoints setup (\d+) hold (\d+)$} $line all setup hold]} {
          dict set figures failing "$setup/$hold"
        }
      }
      close $in
      foreach class {setup hold recovery removal failing} {
        if {![dict exists $figures $class]} {
          error "mode timing: $report has no $class line"
        }
      }
      lappend rows [format "%-6s %-5s %9s %9s %9s %9s %9s" $mode $corner \
        {*}[lmap class {setup hold recovery removal failing} {dict get $figures $class}]]
    }
  }

  set table [format "%-6s %-5s %9s %9s %9s %9s %9s" mode corner setup hold recovery removal failing]
  set out [open $::env(REPORTS_DIR)/${stage}_modes.rpt w]
  puts $out "$stage, [string trimleft $parasitics -] parasitics, one corner a session, slack in ns"
  puts $out $table
  puts $out [join $rows \n]
  close $out
  puts "mode timing: $stage"
  puts $table
  puts [join $rows \n]
  file delete $snapshot
}
