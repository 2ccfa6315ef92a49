# Output port buffers, found by the port that each drives
# Repair may resize a port buffer into a delay cell, put a hold buffer
# between it and the pin, or rebuffer the net so that an inverter or a
# buffer far inside the core drives the pin (scan_out[1], [6] and [7] and
# four spectrum outputs on the layout of release 1.2). Each output port
# without a buffer next to its pin gets a new one there, and every port
# buffer and pin net is then kept from later repair.
proc port_buffer_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "X"} {
    return ""
  }
  return $inst
}

proc port_pin_site {bterm master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set w [$master getWidth]
  set h [$master getHeight]
  list [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}] \
    [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
}

proc keep_port_buffers {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added {}
  set kept 0
  set strengthened 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [port_pin_site $bterm $master] x y
    set buffer [port_buffer_driver $bterm]
    if {$buffer ne ""} {
      lassign [$buffer getLocation] bx by
      if {(abs($bx - $x) + abs($by - $y)) / double($dbu) > $reach_um} {
        set buffer ""
      }
    }
    if {$buffer eq ""} {
      # The pin net keeps the port's net name, and the old net is renamed,
      # or the netlist would write two nets of one name
      set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
      set buffer [odb::dbInst_create $block $master $name]
      set net_name [$net getName]
      $net rename "${name}_in"
      set pin_net [odb::dbNet_create $block $net_name]
      $bterm disconnect
      $bterm connect $pin_net
      [$buffer findITerm X] connect $pin_net
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added [$bterm getName]
    }
    # A buf_1 or buf_2 left by repair drives the pin and its 20 fF load
    # with a slow edge, which the timing models follow less closely
    if {[regexp {^sg13g2_buf_[12]$} [[$buffer getMaster] getName]]} {
      $buffer swapMaster $master
      incr strengthened
    }
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
  global_connect
  puts "port buffers: $kept output ports with a buffer at the pin, kept from repair, $strengthened made buf_4;\
    new buffers at [llength $added]: $added"
}

# Legalization after the tree can carry a kept port buffer away from its pin
# (one went 130 um at the 133 MHz grade), so each one farther than reach_um
# goes back to its pin.
proc return_port_buffers {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set returned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set buffer [port_buffer_driver $bterm]
    if {$buffer eq ""} continue
    lassign [port_pin_site $bterm [$buffer getMaster]] x y
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    if {$distance <= $reach_um} continue
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend returned "[$bterm getName] ([format %.0f $distance] um)"
  }
  if {[llength $returned]} {
    detailed_placement
    check_placement
  }
  puts "port buffers: [llength $returned] returned to their pins from over $reach_um um: $returned"
}
