# Duty-cycle distortion of clk_core traced stage by stage from the clk_ref pin
# to every sink, for one mode at one corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# Views of the corner
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc constraints/ifp_$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics as in the clock check
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Edge arrivals at a pin
# Returns the arrival of the rising and the falling clock edge, each midway
# between early and late and less its edge time, with the transition that
# carries it. The master clock is used above the clk_core source pin.
set clock_names [list clk_core [expr {$mode eq "low" ? "clk_half" : "clk_ref"}] clk_ref]
set edge_times {}
foreach name $clock_names {
  lassign [[get_clocks $name] waveform] rise_edge fall_edge
  dict set edge_times $name [list [sta::time_sta_ui $rise_edge] [sta::time_sta_ui $fall_edge]]
}
proc edge_arrivals {pin} {
  global clock_names edge_times arrival_cache
  if {[info exists arrival_cache($pin)]} {
    return $arrival_cache($pin)
  }
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  foreach name $clock_names {
    set result {}
    foreach edge [list {\^} v] time [dict get $edge_times $name] {
      foreach line [split $text \n] {
        if {[regexp "^\\($name $edge\\) r (\\S+) f (\\S+)" $line -> rise fall]} {
          foreach transition {r f} value [list $rise $fall] {
            if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $value -> early late]} {
              lappend result [expr {($early + $late) / 2 - $time}] $transition
            }
          }
        }
      }
    }
    if {[llength $result] == 4} {
      set arrival_cache($pin) $result
      return $result
    }
  }
  error "clock trace: no arrival of both edges at [get_full_name $pin]"
}
proc distortion {pin} {
  lassign [edge_arrivals $pin] rise - fall -
  expr {$fall - $rise}
}

# Clock input of a cell on the network
proc clock_input {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {lgcp|df} $master]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![catch {edge_arrivals $pin}]} {
      return $pin
    }
  }
  error "clock trace: no clock input on [get_full_name $cell]"
}

# Load of a driver pin
proc driver_load {pin} {
  set net [get_nets -of_objects $pin]
  with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
  if {![regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "clock trace: no capacitance of [get_full_name $net]"
  }
  set total [expr {$high eq "" ? $low : ($low + $high) / 2}]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  list $total $fanout
}

# Stage of one cell, from its clock input to its output
# The step is the fall edge delay less the rise edge delay. At the clk_core
# source pin the two delays mix the master and the generated clock, so the
# step shown for that cell means nothing. The clock unit is given as the
# distortion at that pin and at the tree root instead.
proc stage_of {output} {
  global stages
  set key [get_full_name $output]
  if {[info exists stages($key)]} {
    return $stages($key)
  }
  set cell [get_cells -of_objects $output]
  set input [clock_input $cell]
  lassign [edge_arrivals $input] in_rise in_rise_tr in_fall in_fall_tr
  lassign [edge_arrivals $output] out_rise out_rise_tr out_fall out_fall_tr
  lassign [driver_load $output] load fanout
  set stage [dict create cell [get_full_name $cell] master [get_property $cell ref_name] \
    input $input rise_delay [expr {$out_rise - $in_rise}] fall_delay [expr {$out_fall - $in_fall}] \
    in_slew_rise [sta::pin_property $input slew_max_rise] in_slew_fall [sta::pin_property $input slew_max_fall] \
    out_slew_rise [sta::pin_property $output slew_max_rise] out_slew_fall [sta::pin_property $output slew_max_fall] \
    load $load fanout $fanout transition $out_rise_tr]
  dict set stage step [expr {[dict get $stage fall_delay] - [dict get $stage rise_delay]}]
  set stages($key) $stage
  return $stage
}

# Sinks as in the clock check
set clock [get_clocks clk_core]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks $pin
  }
}

# Path of every sink, root first
# Each step is a cell from its clock input to its output, then the wire to
# the next clock input.
set root [get_ports clk_ref]
set paths {}
foreach sink $sinks {
  set path {}
  set pin $sink
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set wire [expr {[distortion $pin] - [distortion $root]}]
      set path [linsert $path 0 [list port $wire]]
      break
    }
    set wire [expr {[distortion $pin] - [distortion $driver]}]
    set stage [stage_of $driver]
    set path [linsert $path 0 [list [get_full_name $driver] $wire]]
    set pin [dict get $stage input]
  }
  lappend paths [get_full_name $sink] $path
}

# Classes
# Gates are counted below the clk_core source. The clock unit part is common
# to every sink and is reported apart.
set source_pin u_clocks.u_combine.u_cell/Y
set rows {}
foreach {sink path} $paths {
  set below 0
  set gates {}
  set buffers 0
  set inverters 0
  foreach step $path {
    set driver [lindex $step 0]
    if {$driver eq $source_pin} {
      set below 1
      continue
    }
    if {!$below || $driver eq "port"} continue
    set master [dict get $stages($driver) master]
    if {[string match *lgcp* $master]} {
      lappend gates [dict get $stages($driver) cell]
    } elseif {[string match *inv* $master]} {
      incr inverters
    } else {
      incr buffers
    }
  }
  set sram [string match *u_macro/* $sink]
  if {$sram} {
    set class "SRAM port"
  } elseif {[llength $gates] == 0} {
    set class "ungated"
  } elseif {[llength $gates] == 1} {
    set class "one gate"
  } else {
    set class "[llength $gates] gates"
  }
  lappend rows [list $sink $class [distortion [get_pins $sink]] [join $gates ,] $buffers $inverters]
}

# Sink table
set out [open $::env(TRACE_DIR)/${mode}_${corner}_sinks.tsv w]
puts $out "# $mode $corner, $wires, [file tail $::env(CLOCK_DEF)]"
puts $out "# sink\tclass\tdistortion_ps\tgates\tbuffers\tinverters"
foreach row [lsort -real -index 2 $rows] {
  lassign $row sink class value gates buffers inverters
  puts $out [join [list $sink $class [format %.2f [expr {$value * 1000}]] $gates $buffers $inverters] \t]
}
close $out

# Stage table
set out [open $::env(TRACE_DIR)/${mode}_${corner}_stages.tsv w]
puts $out "# $mode $corner, $wires, [file tail $::env(CLOCK_DEF)]"
puts $out "# cell\tmaster\trise_edge_delay_ps\tfall_edge_delay_ps\tstep_ps\tin_slew_rise_ps\tin_slew_fall_ps\tout_slew_rise_ps\tout_slew_fall_ps\tload_ff\tfanout\tdistortion_after_ps"
foreach key [lsort [array names stages]] {
  set stage $stages($key)
  set values [list [dict get $stage cell] [dict get $stage master]]
  foreach name {rise_delay fall_delay step in_slew_rise in_slew_fall out_slew_rise out_slew_fall load} {
    lappend values [format %.2f [expr {[dict get $stage $name] * 1000}]]
  }
  lappend values [dict get $stage fanout] [format %.2f [expr {[distortion [get_pins $key]] * 1000}]]
  puts $out [join $values \t]
}
close $out

# Worst sink of each class, with its path
set summary {}
foreach row $rows {
  lassign $row sink class value
  if {![dict exists $summary $class] || abs($value) > abs([lindex [dict get $summary $class] 1])} {
    dict set summary $class [list $sink $value]
  }
  dict lappend counts $class $value
}
set out [open $::env(TRACE_DIR)/${mode}_${corner}_paths.txt w]
puts $out "# $mode $corner, $wires, [file tail $::env(CLOCK_DEF)]"
puts $out [format "clock unit: distortion at %s %.1f ps" $source_pin [expr {[distortion [get_pins $source_pin]] * 1000}]]
dict for {class worst} $summary {
  lassign $worst sink value
  set values [dict get $counts $class]
  puts [format "trace: %s %s %-10s %5d sinks, distortion %6.1f to %6.1f ps, worst %s" $mode $corner $class \
    [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1000}] [expr {[tcl::mathfunc::max {*}$values] * 1000}] $sink]
  puts $out "\n$class: worst $sink [format %.1f [expr {$value * 1000}]] ps"
  puts $out "  step\tcell\tmaster\trise_ps\tfall_ps\tcell_step_ps\twire_step_ps\tslew_in_r/f_ps\tslew_out_r/f_ps\tload_fF\tfanout"
  foreach step [dict get $paths $sink] {
    lassign $step driver wire
    if {$driver eq "port"} {
      puts $out [format "  port\tclk_ref\t\t\t\t\t%.1f" [expr {$wire * 1000}]]
      continue
    }
    set stage $stages($driver)
    puts $out [format "  %s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.0f/%.0f\t%.0f/%.0f\t%.1f\t%d" \
      [dict get $stage transition] [dict get $stage cell] [dict get $stage master] \
      [expr {[dict get $stage rise_delay] * 1000}] [expr {[dict get $stage fall_delay] * 1000}] \
      [expr {[dict get $stage step] * 1000}] [expr {$wire * 1000}] \
      [expr {[dict get $stage in_slew_rise] * 1000}] [expr {[dict get $stage in_slew_fall] * 1000}] \
      [expr {[dict get $stage out_slew_rise] * 1000}] [expr {[dict get $stage out_slew_fall] * 1000}] \
      [expr {[dict get $stage load] * 1000}] [dict get $stage fanout]]
  }
}
set tree_root [get_pins -of_objects [get_cells u_clocks.u_tmux_core.u_cell] -filter "direction == output"]
puts [format "trace: %s %s clock unit %.1f ps at %s, %.1f ps at the tree root %s, %s" $mode $corner \
  [expr {[distortion [get_pins $source_pin]] * 1000}] $source_pin \
  [expr {[distortion $tree_root] * 1000}] [get_full_name $tree_root] $wires]
close $out
