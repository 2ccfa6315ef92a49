# Repeaters before the output port buffers
#
# Each output port has a buffer at its pin (flow/port_buffers.tcl). The
# wire from the logic to that buffer can be long, most of all for the scan
# outputs, whose chains end far from the south edge, and repair leaves it
# as long as the kit's limit of 2.5 ns holds: one such net reached 1.03 ns
# at sign-off, which the timing models follow only within 9 ps. A larger
# driver does not help there, since the wire's own resistance sets the
# slew. Where the slew at a port buffer's input is over the limit in the
# placement estimate and its driver lies more than REACH um away, buffers
# are put on the straight line between them, one for each REACH um, and
# the port buffer's input moves to the last of them.
proc port_slew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc strengthen_port_drivers {limit reach_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_buf_4]
  set added 0
  set nets 0
  set left {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set buffer [port_buffer_driver $bterm]
    if {$buffer eq ""} {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    if {$feed eq "NULL" || [get_property [get_pins [$buffer getName]/A] slew_max] <= $limit} {
      continue
    }
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [port_slew_centre $driver] x0 y0
    lassign [port_slew_centre $buffer] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {int(ceil($distance / $reach_um)) - 1}]
    if {$count < 1} {
      lappend left "[$bterm getName] ([format %.0f $distance] um)"
      continue
    }
    # from the port buffer back towards the driver
    $buffer setDoNotTouch 0
    set load $input
    for {set i 1} {$i <= $count} {incr i} {
      set name "port_repeater_${added}"
      set repeater [odb::dbInst_create $block $master $name]
      set new [odb::dbNet_create $block "net_$name"]
      $load disconnect
      $load connect $new
      [$repeater findITerm X] connect $new
      [$repeater findITerm A] connect $feed
      set f [expr {double($i) / ($count + 1)}]
      $repeater setLocation [expr {round($x1 + ($x0 - $x1) * $f)}] [expr {round($y1 + ($y0 - $y1) * $f)}]
      $repeater setPlacementStatus PLACED
      set load [$repeater findITerm A]
      incr added
    }
    $buffer setDoNotTouch 1
    incr nets
  }
  # Weak cells further up the port's chain
  # Repair leaves small inverters and buffers on the long, slack-rich paths
  # from the scan chain ends, one of them an inv_1 with a 0.9 ns edge into
  # 175 fF on the 1.3 trial layout. The timing models follow such an edge
  # worst, so every inv or buf of size 1 or 2 in a port buffer's single-fanout
  # fan-in chain whose output edge is over the limit becomes size 4.
  estimate_parasitics -placement
  set upsized 0
  set heads 0
  set flops 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set buffer [port_buffer_driver $bterm]
    if {$buffer eq ""} {
      continue
    }
    set inst $buffer
    for {set depth 0} {$depth < 16} {incr depth} {
      set feed [[$inst findITerm A] getNet]
      if {$feed eq "NULL" || [llength [$feed getITerms]] != 2} break
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size]} break
      set out_pin [expr {$kind eq "inv" ? "Y" : "X"}]
      if {$size <= 2 && ![$driver isDoNotTouch]
          && [get_property [get_pins [$driver getName]/$out_pin] slew_max] > $limit} {
        $driver swapMaster [$db findMaster sg13g2_${kind}_4]
        incr upsized
      }
      set inst $driver
    }

    # Where the chain starts at a flop or at a net with other loads, a slow
    # edge at its first cell comes from the wire behind it: a buf_8 next to
    # the driver takes that wire (the chain end of scan_out[6] drove 149 fF
    # from a sdfrbpq_1 with a 0.94 ns edge on the 1.3 trial layout).
    set feed [[$inst findITerm A] getNet]
    if {$feed eq "NULL"} continue
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [get_property [get_pins [$inst getName]/A] slew_max] <= $limit} continue

    # A scan chain's end flop whose own net is heavy gets the stronger drive
    # (scan_out[6]: a sdfrbpq_1 with a 0.56 ns edge into 88 fF on trial-6)
    if {[[$driver getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![$driver isDoNotTouch]} {
      $driver swapMaster [$db findMaster sg13g2_sdfrbpq_2]
      incr flops
    }
    if {[get_property [get_pins [$inst getName]/A] slew_max] <= $limit} continue
    lassign [port_slew_centre $driver] x0 y0
    lassign [port_slew_centre $inst] x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) < 30} continue
    set name "port_head_${heads}"
    set head [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    set new [odb::dbNet_create $block "net_$name"]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $new
    $inst setDoNotTouch $kept
    [$head findITerm X] connect $new
    [$head findITerm A] connect $feed
    $head setLocation $x0 $y0
    $head setPlacementStatus PLACED
    incr heads
  }
  puts "port slews: $upsized weak cells in the ports' fan-in chains made size 4, $flops chain end flops made sdfrbpq_2,\
    $heads buffers put next to the chains' drivers"

  estimate_parasitics -placement
  set worst 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set buffer [port_buffer_driver $bterm]
    if {$buffer ne ""} {
      set worst [expr {max($worst, [get_property [get_pins [$buffer getName]/A] slew_max])}]
    }
  }
  puts "port slews: $added repeaters on $nets nets, worst slew at a port buffer [format %.3f $worst] ns"
  foreach line $left {
    puts "port slews: over the limit with a short wire: $line"
  }
}
