# Setup and hold at the endpoints of metal revision 2, at one mode and
# corner, from a routed database with its sign-off parasitics. Run on the
# start layout it gives the same endpoints before the change.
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

# Endpoints: the registers whose next state the change moves, the new
# flops where they exist, and the ingest registers behind the held beat
set endpoints {
  count_strobe {u_ahb.write_strobe\[3\]$*/D}
  count_bit_0 {u_ahb.drop_count\[0\]$*/D}
  irq {u_ahb.irq$*/D}
  read_data_0 {u_ahb.ahb_hrdata\[0\]$*/D}
  read_data_2 {u_ahb.ahb_hrdata\[2\]$*/D}
  ingest_beat {u_ingest.beat\[0\]$*/D}
  stream_valid {u_stream_in.in_valid$*/D}
  stream_pop {u_stream_in.u_fifo.u_rd_pointer_gate.u_cell/GATE}
  stream_output {u_stream_in.u_output_gate.u_cell/GATE}
}

# The change's flops: spare flops whose D is no longer tied
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop_0$} [$inst getName]]} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && ![string match spare_*_tie_* [$net getName]]} {
      lappend flops [$inst getName]
    }
  }
}
if {[llength $flops] != $::env(PATHS_NEW_FLOPS)} {
  error "eco paths: [llength $flops] spare flops in use, not $::env(PATHS_NEW_FLOPS)"
}
foreach flop $flops {
  lappend endpoints $flop $flop/D
}

set out [open $::env(PATHS_REPORT) w]
puts $out "mode $mode corner $corner design $::env(PATHS_DB)"
# The worst path of each path group comes back, so the endpoint's figure is
# the least slack among them (the AHB group and the twiddle crossing's group
# both end at the read data).
foreach {name pattern} $endpoints {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    error "eco paths: [llength $pins] pins match $pattern"
  }
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
      }
    }
    if {$worst eq ""} {
      error "eco paths: no $check path to $pattern"
    }
    puts $out [format "%-13s %-5s %8.4f from %s" $name $check $worst $start]
  }
}

# Clock arrival and slew at the new flops against the register file's
# port registers (the read data and the write strobes)
set arrivals {}
foreach pin [get_pins {u_ahb.ahb_hrdata*/CLK u_ahb.write_strobe*/CLK}] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $out [format "port registers clock arrival %.4f to %.4f ns over %d pins" [lindex $arrivals 0] [lindex $arrivals end] \
  [llength $arrivals]]
foreach flop $flops {
  set pin [get_pins $flop/CLK]
  puts $out [format "%-13s clock arrival %.4f ns slew %.4f ns" $flop [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise]]
}
close $out
puts "eco paths: [file tail $::env(PATHS_REPORT)] written"
