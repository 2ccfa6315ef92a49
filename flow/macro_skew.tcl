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

# Later clocks at the earliest SRAM clock pins
#
# A macro's clock pin hangs on its own gate and one small buffer, high in
# the tree, and can come well before the registers that the duty-cycle stage
# delays. Each macro pin that arrives more than the window before the latest
# clk_core sink (late arrivals on placement estimates) is given a later
# clock: first the buffer that drives it alone is made one size smaller, and
# where that is not enough one buffer, then a second, goes between the gate
# and that buffer, at the largest size that brings the pin within the window.
# Returns the changes, one line each.
proc macro_clock_sinks {} {
  set clock [get_clocks clk_core]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  list $registers $macros
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc retard_macro_clocks {window} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  lassign [macro_clock_sinks] registers macros
  if {[llength $registers] < 100 || [llength $macros] != 15} {
    error "macro clocks: [llength $registers] registers and [llength $macros] of the 15 SRAM clock pins found"
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $registers {late_arrival $pin}]]
  set target [expr {$latest - $window}]
  set changes {}
  set count 0
  foreach pin $macros {
    set name [get_full_name $pin]
    set before [late_arrival $pin]
    if {$before >= $target} continue
    lassign [split $name /] macro_name term_name
    set net [[[$block findInst $macro_name] findITerm $term_name] getNet]
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> own]} {
      error "macro clocks: $name is not driven by a buffer of its own"
    }
    set original [[$driver getMaster] getName]
    $driver setDoNotTouch 0

    # One size smaller
    set chosen ""
    if {$own > 1} {
      set smaller sg13g2_buf_[expr {$own / 2}]
      $driver swapMaster [[ord::get_db] findMaster $smaller]
      estimate_parasitics -placement
      if {[late_arrival $pin] >= $target} {
        set chosen "[$driver getName] $original $smaller"
      } else {
        $driver swapMaster [[ord::get_db] findMaster $original]
      }
    }

    # Buffers between the gate and the pin's buffer, largest size first
    set inserted {}
    while {$chosen eq "" && [llength $inserted] < 2} {
      set head [expr {[llength $inserted] ? [lindex $inserted end] : $driver}]
      set delay_name macro_clock_delay_$count
      incr count
      set made [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$head getName]/A] \
        -buffer_name $delay_name -net_name $delay_name]
      set delay [$block findInst [get_full_name $made]]
      if {$delay eq "NULL"} {
        error "macro clocks: the buffer inserted ahead of [$head getName] ($made) is not found"
      }
      lappend inserted $delay
      foreach size {4 2 1} {
        $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
        if {[late_arrival $pin] >= $target} {
          set chosen "[lmap cell $inserted {$cell getName}] sg13g2_buf_$size"
          break
        }
      }
    }
    foreach cell [concat [list $driver] $inserted] {
      $cell setDoNotTouch 1
    }
    set after [late_arrival $pin]
    if {$chosen eq ""} {
      set chosen "[lmap cell $inserted {$cell getName}] sg13g2_buf_1, short of the window"
    }
    lappend changes [format "macro clocks: %s from %.3f to %.3f ns (latest sink %.3f ns, window %.2f ns): %s" \
      $name $before $after $latest $window $chosen]
  }
  return $changes
}
