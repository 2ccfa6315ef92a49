# Insertion delay, skew and duty-cycle distortion of clk_core from the clk_ref
# pin, for one mode at one corner. Exits with an error on a missed target.

set limits {
  full {insertion 3.0 skew 0.6 duty 0.035}
  low  {insertion 3.6 skew 0.6 duty 0.035}
}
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

# Parasitics: the given SPEF, else extracted wires, else placement estimates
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

# Sinks: register, latch and SRAM clock pins on clk_core. Clock gates
# drive clocks and are no sinks.
set clock [get_clocks clk_core]
set sinks {}
set srams 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  lappend sinks $pin
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    incr srams
  }
}
if {[llength $sinks] < 100 || $srams != 15} {
  error "clock: $mode $corner found [llength $sinks] sinks and $srams of the 15 SRAM clock pins"
}

# Arrivals of both edges, less the edge times, midway between early and late
lassign [$clock waveform] rise_edge fall_edge
set rise_edge [sta::time_sta_ui $rise_edge]
set fall_edge [sta::time_sta_ui $fall_edge]
set name [get_name $clock]
set rows {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {[regexp "^\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      set rise [list [expr {$early - $rise_edge}] [expr {$late - $rise_edge}]]
    }
    if {[regexp "^\\($name v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      set fall [list [expr {$early - $fall_edge}] [expr {$late - $fall_edge}]]
    }
  }
  if {$rise eq "" || $fall eq ""} {
    error "clock: no arrival of both edges of $name at [get_full_name $pin]"
  }
  set middle_rise [expr {([lindex $rise 0] + [lindex $rise 1]) / 2}]
  set middle_fall [expr {([lindex $fall 0] + [lindex $fall 1]) / 2}]
  lappend rows [list [get_full_name $pin] $middle_rise [lindex $rise 1] [expr {$middle_fall - $middle_rise}]]
}

# Figures
set arrivals [lmap row $rows {lindex $row 1}]
set late [lmap row $rows {lindex $row 2}]
set duty [lmap row $rows {expr {abs([lindex $row 3])}}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]
set distortion [tcl::mathfunc::max {*}$duty]
set sram_arrivals [lmap row $rows {expr {[string match *u_macro/* [lindex $row 0]] ? [lindex $row 1] : [continue]}}]

set out [open $::env(CLOCK_REPORT) w]
puts $out "# $mode $corner, $wires, [file tail $::env(CLOCK_DEF)]"
puts $out "# sink\tarrival_ns\tlate_arrival_ns\tfall_less_rise_ns"
foreach row [lsort -real -index 1 $rows] {
  puts $out [join $row \t]
}
close $out

set target [dict get $limits $mode]
set misses {}
if {$latest > [dict get $target insertion]} {
  lappend misses "insertion delay [format %.3f $latest] ns over [dict get $target insertion]"
}
if {$skew > [dict get $target skew]} {
  lappend misses "skew [format %.3f $skew] ns over [dict get $target skew]"
}
if {$distortion > [dict get $target duty]} {
  lappend misses "duty-cycle distortion [format %.1f [expr {$distortion * 1000}]] ps over [expr {[dict get $target duty] * 1000}]"
}
puts [format "clock: %s %s: %d sinks (%d SRAM pins), insertion min %.3f mean %.3f max %.3f (late %.3f) ns, SRAM %.3f to %.3f ns, skew %.3f ns, duty distortion %.1f ps, %s" \
  $mode $corner [llength $rows] $srams $earliest $mean $latest [tcl::mathfunc::max {*}$late] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $skew [expr {$distortion * 1000}] $wires]
if {[llength $misses]} {
  puts "clock: $mode $corner misses: [join $misses {, }]"
  exit 1
}
