# Power of the routed block over the busy window of one core rate

package require json

proc power_fail {message} {
  puts "rate power: $message"
  puts "RATE-POWER FAIL"
  exit 1
}

foreach name {RATE_POWER_RATE RATE_POWER_NETLIST RATE_POWER_LIBERTY RATE_POWER_MACRO_LIBS RATE_POWER_SDC
              RATE_POWER_SPEF RATE_POWER_SAIF RATE_POWER_SCOPE RATE_POWER_MIN_ANNOTATED_PCT RATE_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
}
set rate $::env(RATE_POWER_RATE)
foreach file [concat $::env(RATE_POWER_NETLIST) $::env(RATE_POWER_LIBERTY) $::env(RATE_POWER_MACRO_LIBS) \
                $::env(RATE_POWER_SDC) $::env(RATE_POWER_SPEF) $::env(RATE_POWER_SAIF)] {
  if {![file readable $file]} {
    power_fail "$file is missing"
  }
}

# Design
read_liberty $::env(RATE_POWER_LIBERTY)
foreach lib $::env(RATE_POWER_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RATE_POWER_NETLIST)
link_design ifp

set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 10} {
  power_fail "[llength $macros] SRAM macros in the netlist, not 10"
}
foreach macro $macros {
  if {[get_property [get_lib_cells -quiet */[get_property $macro ref_name]] is_memory] != 1} {
    power_fail "[get_full_name $macro] has no memory model in the libraries"
  }
}

read_spef $::env(RATE_POWER_SPEF)

# The mode's constraints take their port delays from the built clock tree
set ::clock_tree_built 1
read_sdc $::env(RATE_POWER_SDC)
set_propagated_clock [all_clocks]

# Activity
with_output_to_variable read_report {read_saif -scope $::env(RATE_POWER_SCOPE) $::env(RATE_POWER_SAIF)}
if {![regexp {Annotated (\d+) pin activities} $read_report -> annotated]} {
  power_fail "no activity read from $::env(RATE_POWER_SAIF): $read_report"
}
with_output_to_variable report {report_activity_annotation}
set pins 0
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
  }
}
if {$pins == 0} {
  power_fail "activity annotation report not understood: $report"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "rate power: %s rate, %d of %d pins annotated (%.1f%%)" $rate $annotated $pins $share]
if {$share < $::env(RATE_POWER_MIN_ANNOTATED_PCT)} {
  power_fail "$rate rate: only [format %.1f $share]% of the pins have activity"
}

# Clock rates seen in the activity, as a check that the run and the
# constraints are of the same mode. A clock's rate is that of its fastest
# register clock pin, since gated ones toggle less. Pins that the timer takes
# for clock sources carry the constraint's rate, not the run's, so only pins
# with activity from the file count. clk_ref is left out, because in mode
# low the registers that the timer lists under it run at 60 MHz.
set frequencies {}
foreach clock {clk_fab clk_core} {
  set fastest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "saif" && $density > $fastest} {
      set fastest $density
    }
  }
  if {$fastest == 0.0} {
    power_fail "$rate rate: no register of $clock has activity from the run"
  }
  set mhz [expr {$fastest / 2.0 / 1e6}]
  set constrained [expr {1e3 / [get_property [get_clocks $clock] period]}]
  puts [format "rate power: %s rate, %-8s %7.2f MHz in the run, %7.2f MHz in the constraints" \
          $rate $clock $mhz $constrained]
  if {abs($mhz - $constrained) > 0.01 * $constrained} {
    power_fail "$rate rate: $clock runs at [format %.2f $mhz] MHz, the constraints give [format %.2f $constrained] MHz"
  }
  lappend frequencies $clock $mhz
}

# Power by group
with_output_to_variable power_json {report_power -format json -digits 6}
set power [json::json2dict $power_json]
set groups {Clock Sequential Combinational Macro Pad Total}
set out [open $::env(RATE_POWER_OUT) w]
puts [format "rate power: %s rate, %-13s %10s %10s %10s %10s" $rate group internal switching leakage total]
foreach group $groups {
  if {![dict exists $power $group total]} {
    power_fail "$rate rate: no $group group in the power report"
  }
  set row {}
  foreach part {internal switching leakage total} {
    set milliwatts [expr {[dict get $power $group $part] * 1e3}]
    lappend row $milliwatts
    puts $out "[string tolower $group]_${part}_mw $milliwatts"
  }
  puts [format "rate power: %s rate, %-13s %10.4f %10.4f %10.4f %10.4f mW" $rate $group {*}$row]
}
foreach {clock mhz} $frequencies {
  puts $out "${clock}_mhz $mhz"
}
puts $out "annotated_pct $share"
close $out

set macro_total [dict get $power Macro total]
if {$macro_total <= 0.0} {
  power_fail "$rate rate: the macros draw no power"
}
puts "rate power: $rate rate, parasitics from [file tail $::env(RATE_POWER_SPEF)],\
  constraints [file tail $::env(RATE_POWER_SDC)]"
puts "RATE-POWER PASS: $rate rate"
