# Assertion of the core reset into the SRAM macros, at one mode and corner,
# from a routed database with its sign-off parasitics. Paths through the
# registers' clears are timed here, which sign-off leaves out. Every path
# through the core reset into a macro input must start at a clk_core
# register, and those into the twiddle memory must meet setup and hold, so
# that its inputs move only on clk_core edges.
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set reset_pins [get_pins -quiet {u_resets.u_core_reset.u_sync.stage2$*/Q}]
if {[llength $reset_pins] != 1} {
  error "reset paths: [llength $reset_pins] pins for the core reset"
}
set macros {}
foreach cell [get_cells *] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend macros $cell
  }
}
if {[llength $macros] != 10} {
  error "reset paths: [llength $macros] SRAM macros, not 10"
}
set macro_pins [get_pins -quiet -of_objects $macros -filter "direction == input"]

# The twiddle memory's port clock gate enable is judged with the memory
set kept u_tw.u_macro
set kept_gate [get_pins -quiet u_tw.u_gate.u_cell/GATE]
if {[llength $kept_gate] != 1} {
  error "reset paths: [llength $kept_gate] clock gate enables of the twiddle memory"
}

set out [open $::env(PATHS_REPORT) w]
puts $out "mode $mode corner $corner design $::env(PATHS_DB)"
set failed 0

# Starts other than clk_core
set others [get_clocks -quiet {clk_ref clk_half clk_fab clk_scan}]
set foreign [find_timing_paths -from $others -through $reset_pins -to $macro_pins -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1 -unconstrained]
foreach path $foreign {
  puts $out [format "FAIL start %s (%s) reaches %s through the core reset" \
    [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
    [get_full_name [get_property $path endpoint]]]
  incr failed
}

# The fabric reset must not reach the held twiddle request that the core
# takes, other than through the core reset
set capture [get_pins -quiet {u_twiddle.access_*$*/D}]
if {[llength $capture] != 41} {
  error "reset paths: [llength $capture] capture registers of the twiddle bridge, not 41"
}
foreach path [find_timing_paths -from [get_ports rst_fab_n] -through [get_pins -quiet {u_ahb.tw_req_*$*/Q}] \
  -to $capture -path_delay max -group_path_count 100 -endpoint_path_count 1 -unconstrained] {
  puts $out [format "FAIL start rst_fab_n reaches %s through the held request's clear" \
    [get_full_name [get_property $path endpoint]]]
  incr failed
}

# Setup and hold from clk_core, worst path to each macro. Only the twiddle
# memory keeps its contents through a reset, so only its figures, with its
# port clock gate, must be met; a scratch memory is written again before it
# is read after a reset.
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -from [get_clocks clk_core] -through $reset_pins -to [concat $macro_pins $kept_gate] \
    -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  puts $out "$check: [llength $paths] memory pins"
  set seen 0
  foreach macro $macros {
    set name [get_full_name $macro]
    set least ""
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      if {[string first "$name/" $pin] == 0 || ($name eq $kept && $pin eq [get_full_name $kept_gate])} {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
          set least $slack
          set at $pin
        }
      }
    }
    if {$least eq ""} {
      continue
    }
    set verdict [expr {$name ne $kept ? "scratch" : $least < 0 ? "FAIL" : "met"}]
    puts $out [format "%-5s %-14s %8.4f ns at %-28s %s" $check $name $least $at $verdict]
    if {$name eq $kept} {
      set seen 1
      if {$least < 0} {
        incr failed
      }
    }
  }
  if {!$seen} {
    puts $out "FAIL no $check path from clk_core through the core reset into $kept"
    incr failed
  }
}
# A toggle change that a reset makes must reach the core no later than the
# core reset request, within half a clk_core period at full rate, so that
# the core reset follows a request so made by one edge at most. Both leave
# on one clk_fab edge (core_hold) or on the fabric reset itself.
set request_sync [get_pins -quiet {u_twiddle.u_request_sync.stage1$*/D}]
set reset_sync [get_pins -quiet {u_resets.u_core_reset.u_sync.stage1$*/D}]
if {[llength $request_sync] != 1 || [llength $reset_sync] != 1} {
  error "reset paths: no single first stage of the request or core reset synchronizer"
}
set half [expr {[get_property [get_clocks clk_ref] period] / 2.0}]

# The crossing exceptions and the port's input delays would hide the paths'
# own delays, so this part runs without them
set family [get_clocks {clk_ref clk_half clk_core}]

# A path's arrival at its end from its points, which count from the
# launching edge with the clock's latency; the path's own arrival may count
# from another period, as the two clocks have none in common
proc revision_path_delay {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}
unset_path_exceptions -from [get_clocks clk_fab] -to $family
unset_path_exceptions -hold -from [get_clocks clk_fab] -to $family
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
foreach {name request_from reset_from} [list \
  "core_hold" [get_pins -quiet {u_ahb.tw_req_toggle$*/CLK}] [get_pins -quiet {u_resets.core_reset_req$*/CLK}] \
  "rst_fab_n" [get_ports rst_fab_n] [get_ports rst_fab_n]] {
  set request [find_timing_paths -from $request_from -to $request_sync -path_delay min -unconstrained]
  set reset [find_timing_paths -from $reset_from -to $reset_sync -path_delay max -unconstrained]
  if {[llength $request] != 1 || [llength $reset] != 1} {
    puts $out "FAIL no path from $name to the request or core reset synchronizer"
    incr failed
    continue
  }
  set lead [expr {[revision_path_delay [lindex $reset 0]] - [revision_path_delay [lindex $request 0]]}]
  puts $out [format "crossing from %-9s core reset arrives %.4f ns after the request, limit %.4f ns %s" \
    $name $lead $half [expr {$lead < $half ? "met" : "FAIL"}]]
  if {$lead >= $half} {
    incr failed
  }
}

puts $out [expr {$failed ? "RESET-PATHS FAIL ($failed)" : "RESET-PATHS PASS"}]
close $out
