# Idle to full-load power ratio of the standard cells in the workload's windows

package require json

proc power_fail {message} {
  puts "power ratio: $message"
  puts "POWER-RATIO FAIL"
  exit 1
}

foreach name {POWER_NETLIST POWER_LIBERTY POWER_MACRO_LIBS POWER_SDC POWER_BUSY POWER_IDLE POWER_SCOPE
              POWER_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_NETLIST) $::env(POWER_LIBERTY) $::env(POWER_MACRO_LIBS) $::env(POWER_SDC) \
                $::env(POWER_BUSY) $::env(POWER_IDLE)] {
  if {![file readable $file]} {
    power_fail "$file is missing"
  }
}

# Design
read_liberty $::env(POWER_LIBERTY)
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design ifp

# The flow's constraints name the slow library in their driving cells, so we
# point them at the library in use
set library [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
set source [open $::env(POWER_SDC)]
set constraints [regsub -all {sg13g2_stdcell_[a-z0-9]+_[0-9p]+V_m?[0-9]+C} [read $source] $library]
close $source
set sdc [file join [file dirname $::env(POWER_BUSY)] power_[file tail $::env(POWER_SDC)]]
set copy [open $sdc w]
puts -nonewline $copy $constraints
close $copy
read_sdc $sdc

set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    power_fail "$spef is missing"
  }
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} else {
  set wires "no SPEF, so wire capacitance is left out and the figures are estimates"
}

# Every cell outside the kit's standard-cell library is a macro, and macros
# are left out
set macros [get_cells -quiet -filter "ref_name !~ sg13g2_*"]
set cells [get_cells *]
set macro_names [lsort [lmap cell $macros {get_property $cell ref_name}]]
puts "power ratio: [llength $cells] cells, of which [llength $macros] macros: [lsort -unique $macro_names]"
if {[llength $macros] == 0} {
  power_fail "no macro found to leave out"
}

# Pins that one activity file annotates, out of all pins. A second file
# overwrites the pins of the first only where it names them, so the count is
# taken from each read.
proc read_activity {file} {
  if {[string match *.vcd $file] || [string match *.vcd.gz $file]} {
    set command read_vcd
  } else {
    set command read_saif
  }
  with_output_to_variable read_report [list $command -scope $::env(POWER_SCOPE) $file]
  if {![regexp {Annotated (\d+) pin activities} $read_report -> annotated]} {
    power_fail "no activity read from $file: $read_report"
  }
  with_output_to_variable report {report_activity_annotation}
  set total 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      incr total $count
    }
  }
  if {$total == 0} {
    power_fail "activity annotation report not understood: $report"
  }
  list $annotated $total
}

# Standard-cell power of one window, in watts. The activity files must name
# the pins of the cells, because pins without a record get propagated guesses.
set min_annotated_pct 99.0

proc window_power {name file} {
  lassign [read_activity $file] annotated pins
  set share [expr {100.0 * $annotated / $pins}]
  puts [format "power ratio: %s window, %d of %d pins annotated (%.1f%%)" $name $annotated $pins $share]
  if {$share < $::min_annotated_pct} {
    power_fail "$name window: only [format %.1f $share]% of the pins have activity from $file"
  }

  with_output_to_variable design_json {report_power -format json -digits 6}
  set design [json::json2dict $design_json]
  if {![dict exists $design Total total] || ![dict exists $design Macro total]} {
    power_fail "$name window: power report not understood"
  }
  with_output_to_variable macro_json {report_power -instances $::macros -format json -digits 6}
  set macro [json::json2dict $macro_json]
  set macro_total 0.0
  foreach instance $macro {
    set macro_total [expr {$macro_total + [dict get $instance total]}]
  }
  set total [dict get $design Total total]
  set cells [expr {$total - $macro_total}]
  puts [format "power ratio: %s window, total %.4f mW, macros %.4f mW, standard cells %.4f mW" \
          $name [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [expr {$cells * 1e3}]]
  foreach group {Sequential Combinational Clock} {
    puts [format "power ratio: %s window, %-13s %.4f mW" $name $group [expr {[dict get $design $group total] * 1e3}]]
  }
  return $cells
}

# Where the power goes
# Each standard cell is counted under its unit (the first level of its name)
# and under the clock that reaches its inputs, so that the sinks of each clock
# and the tree in front of them show together. Cells that no clock reaches
# count as logic. Top-level cells that the clock tree builder adds form a unit
# of their own.
proc dict_get_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

set std_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*"]
set clock_of [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 0} {
    set cell [get_name [get_cells -of_objects $pin]]
    set names [concat [split [dict_get_or $clock_of $cell ""] +] [lmap clock $clocks {get_name $clock}]]
    dict set clock_of $cell [join [lsort -unique $names] +]
  }
}

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  if {[regexp {^(clkbuf|clkload|clkinv|cts)} $name]} {
    return "(clock tree)"
  }
  return "(top)"
}

proc print_shares {window title table total count} {
  set rows [lsort -real -decreasing -stride 2 -index 1 [dict get $table]]
  set shown 0
  foreach {key value} $rows {
    if {$shown == $count} {
      break
    }
    puts [format "power ratio: %s window, %s %-28s %8.4f mW %5.1f%%" $window $title $key \
            [expr {$value * 1e3}] [expr {$total > 0 ? 100.0 * $value / $total : 0.0}]]
    incr shown
  }
}

proc breakdown {window cells_power units_shown instances_shown} {
  with_output_to_variable report {report_power -instances $::std_cells -format json -digits 9}
  set by_unit [dict create]
  set by_clock [dict create]
  set by_instance [dict create]
  set total 0.0
  # The report escapes brackets in names, which the JSON reader refuses, so we
  # take the two fields that we need with a pattern.
  set entries [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-+.0-9eE]+)} $report]
  if {[llength $entries] != 3 * [llength $::std_cells]} {
    power_fail "$window window: instance power report not understood"
  }
  foreach {match escaped power} $entries {
    set name [string map {\\\[ \[ \\\] \]} $escaped]
    set total [expr {$total + $power}]
    set unit [unit_of $name]
    dict set by_unit $unit [expr {[dict_get_or $by_unit $unit 0.0] + $power}]
    set clock [dict_get_or $::clock_of $name logic]
    dict set by_clock $clock [expr {[dict_get_or $by_clock $clock 0.0] + $power}]
    dict set by_instance $name $power
  }
  if {abs($total - $cells_power) > 0.01 * $cells_power} {
    power_fail [format "%s window: the cells add up to %.4f mW, not %.4f mW" $window \
                  [expr {$total * 1e3}] [expr {$cells_power * 1e3}]]
  }
  print_shares $window "clock" $by_clock $total 8
  print_shares $window "unit " $by_unit $total $units_shown
  print_shares $window "cell " $by_instance $total $instances_shown
}

set busy [window_power busy $::env(POWER_BUSY)]
breakdown busy $busy 12 0
set idle [window_power idle $::env(POWER_IDLE)]
breakdown idle $idle 20 15
if {$busy <= 0.0} {
  power_fail "busy window power is not positive"
}

set ratio [expr {100.0 * $idle / $busy}]
puts "power ratio: $wires"
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
if {$ratio > $::env(POWER_LIMIT_PCT)} {
  puts "POWER-RATIO FAIL: idle at [format %.2f $ratio]% of full load, above $::env(POWER_LIMIT_PCT)%"
  exit 1
}
puts "POWER-RATIO PASS: idle at [format %.2f $ratio]% of full load, limit $::env(POWER_LIMIT_PCT)%"
