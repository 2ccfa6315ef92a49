# Duty-cycle correction of the clk_core tree
# Every clock gate shortens the high phase by 20 to 40 ps, the more the
# larger its load, and the clock unit's output stage lengthens it, so each
# gate branch sits at its own offset and the two modes differ by the clock
# unit's two sources. The offsets follow the layout. This stage therefore
# measures every sink of a saved snapshot in both modes at the slow corner,
# sets the centre between the modes, and lets a session of its own choose for
# each gate the size of the buffers or inverters that it drives (for the
# sinks without a gate, their leaf drivers) that brings the branch's sinks
# nearest that centre, after the root cell has moved the whole spread towards
# it. The chosen sizes are applied here and kept from repair, and the
# snapshot is measured again. The placement estimate reads 5.9 ps above the
# sign-off parasitics on average (0.5 to 9.9 ps over the 3,935 sinks of the
# release 1.2 layout, both measured on its routed DEF), so the centre and the
# figures here are taken that much higher.

proc duty_session {mode snapshot choose centre tag {band 12}} {
  set ::env(DUTY_MODE) $mode
  set ::env(DUTY_DB) $snapshot
  set ::env(DUTY_CHOOSE) $choose
  set ::env(DUTY_CENTRE) $centre
  set ::env(DUTY_BAND) $band
  set ::env(DUTY_OUT) $::env(OBJECTS_DIR)/duty_${tag}_changes.txt
  set ::env(DUTY_REPORT) $::env(OBJECTS_DIR)/duty_${tag}_$mode.tsv
  set log $::env(LOG_DIR)/4_cts_duty_${tag}_$mode.txt
  if {[catch {exec {*}$::env(OPENROAD_CMD) $::env(FLOW_DIR)/duty_session.tcl > $log 2>@1}]} {
    error "duty: the $mode session ($tag) failed, see $log"
  }
  set values {}
  set in [open $::env(DUTY_REPORT)]
  foreach line [split [string trim [read $in]] \n] {
    lassign [split $line \t] pin value
    dict set values $pin $value
  }
  close $in
  if {[dict size $values] < 100} {
    error "duty: the $mode session ($tag) measured [dict size $values] sinks"
  }
  return $values
}

proc duty_worst {values {bias 0.0}} {
  tcl::mathfunc::max {*}[lmap value [dict values $values] {expr {abs($value - $bias)}}]
}

proc correct_duty {target_ps bias_ps} {
  set block [ord::get_db_block]

  # Both sides of the clock unit's combining gate get the same inverter
  set sides 0
  foreach inst [$block getInsts] {
    if {[string match u_clocks.u_combine.u_invert_* [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
      $inst setDoNotTouch 1
      incr sides
    }
  }
  if {$sides != 2} {
    error "duty: $sides inverters found at the combining gate, 2 expected"
  }

  # Centre between the modes
  set snapshot $::env(OBJECTS_DIR)/4_cts_duty.odb
  write_db $snapshot
  set full [duty_session full $snapshot 0 0 before]
  set low [duty_session low $snapshot 0 0 before]
  set shifts [lmap pin [dict keys $full] {expr {[dict get $low $pin] - [dict get $full $pin]}}]
  set shift [expr {[tcl::mathop::+ {*}$shifts] / double([llength $shifts])}]
  set centre [format %.1f [expr {-$shift / 2 + $bias_ps}]]
  set before [format "full %.1f ps, low %.1f ps" [duty_worst $full $bias_ps] [duty_worst $low $bias_ps]]

  # Head sizes chosen in mode full around the centre
  duty_session full $snapshot 1 $centre choose
  set in [open $::env(OBJECTS_DIR)/duty_choose_changes.txt]
  set changes [split [string trim [read $in]] \n]
  close $in
  foreach change $changes {
    if {$change eq ""} continue
    lassign $change name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "duty: $name is not a $old here"
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $new]
    $inst setDoNotTouch 1
    puts "duty: $name $old to $new"
  }
  detailed_placement
  check_placement

  # Both modes again
  write_db $snapshot
  set full [duty_session full $snapshot 0 0 after]
  set low [duty_session low $snapshot 0 0 after]
  set after [format "full %.1f ps, low %.1f ps" [duty_worst $full $bias_ps] [duty_worst $low $bias_ps]]
  set worst [expr {max([duty_worst $full $bias_ps], [duty_worst $low $bias_ps])}]
  set lines [list \
    "duty: slow corner, placement estimates less $bias_ps ps, mode low [format %+.1f $shift] ps from mode full, centre $centre ps" \
    "duty: before $before" \
    "duty: after [llength [lsearch -all -inline -not $changes {}]] head changes, $after, target $target_ps ps"]

  # Delay chains, only where the heads and leaves leave the target missed
  if {$worst > $target_ps} {
    # Only sinks well outside the band that the heads leave, so that the
    # branches already inside the target keep their tree
    duty_session full $snapshot 2 $centre chains 20
    set in [open $::env(OBJECTS_DIR)/duty_chains_changes.txt]
    set chains [lsearch -all -inline -not [split [string trim [read $in]] \n] {}]
    close $in
    foreach change $chains {
      lassign $change name old new
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "duty: $name is not a $old here"
      }
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $new]
      $inst setDoNotTouch 1
      puts "duty: chain $name $old to $new"
    }
    detailed_placement
    check_placement
    write_db $snapshot
    set full [duty_session full $snapshot 0 0 chained]
    set low [duty_session low $snapshot 0 0 chained]
    set worst [expr {max([duty_worst $full $bias_ps], [duty_worst $low $bias_ps])}]
    lappend lines [format "duty: after %d chain changes, full %.1f ps, low %.1f ps" [llength $chains] \
      [duty_worst $full $bias_ps] [duty_worst $low $bias_ps]]
  }
  file delete $snapshot
  if {$worst > $target_ps} {
    lappend lines "duty: the target of $target_ps ps is not met on the estimates"
  }
  set out [open $::env(REPORTS_DIR)/4_cts_duty.rpt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
