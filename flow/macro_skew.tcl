# Deliberate skew at the SRAM clock pins
#
# A macro whose read path is short at the grade's period gets its clock
# earlier than its read registers'. Its clock gate (one gate a macro port,
# with the macro pin as its only load) is moved from the leaf net of the tree
# to the input net of the buffer that drives that leaf, which takes one
# buffer delay off the macro's clock. The read registers keep their place in
# the tree, so the skew lies below the point that the two paths share and
# the reconvergence credit stays. Only buffers are skipped, since an
# inverter would flip the clock.
proc advance_macro_clock {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "macro skew: no clock gate $gate_name"
  }
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
    error "macro skew: $gate_name is not driven by a tree buffer"
  }
  set upstream [[$driver findITerm A] getNet]
  if {[llength [$upstream getITerms]] > 8} {
    error "macro skew: [$upstream getName] has no room for $gate_name under the fanout limit"
  }

  $clock_pin disconnect
  $clock_pin connect $upstream
  puts "macro skew: $gate_name moved from [$leaf getName] to [$upstream getName],\
    ahead of [$driver getName] ([[$driver getMaster] getName])"
}

# Late clock arrivals at the macro pin and at its read registers, in the
# placement estimate
proc report_macro_skew {gate_name read_pattern} {
  set macro_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"] 0]
  set registers [get_pins -quiet $read_pattern]
  if {![llength $registers]} {
    error "macro skew: no read register clock pin matches $read_pattern"
  }
  set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set macro [get_property $macro_pin arrival_max_rise]
  puts [format "macro skew: %s at %.3f ns, its %d read registers at %.3f ns on average, %.3f ns apart" \
    [get_full_name $macro_pin] $macro [llength $arrivals] $mean [expr {$mean - $macro}]]
}
