# Worst setup slack of the paths that the floorplan is judged by

proc worst_setup {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  format %.3f $worst
}

proc report_path_table {file} {
  set out [open $file w]
  puts $out [format "%-34s %s" "paths" "worst setup slack (ns)"]

  # SRAM reads into their registers
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    puts $out [format "%-34s %s" "read of [lindex [split $name .] 0]" [worst_setup -from [get_cells $name]]]
  }

  # FFT pass loop and the other units
  foreach unit {u_fft u_resampler u_nonlin u_spectral u_ingest u_sets u_twiddle u_stream_in u_stream_out u_ahb u_resets} {
    set registers [get_cells -quiet "$unit.*"]
    if {![llength $registers]} continue
    puts $out [format "%-34s %s" "into $unit" [worst_setup -to $registers]]
  }

  # Ports by interface
  foreach {group inputs outputs} {
    "frame stream" {frm_tdata[*] frm_tvalid frm_tlast} {frm_tready}
    "spectrum stream" {spc_tready} {spc_tdata[*] spc_tuser[*] spc_tvalid spc_tlast}
    "AHB-Lite" {ahb_*} {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}
    "resets" {rst_fab_n rst_ref_n} {}
  } {
    set from [get_ports -quiet -filter "direction == input" $inputs]
    if {[llength $from]} {
      puts $out [format "%-34s %s" "$group, inputs" [worst_setup -from $from]]
    }
    if {[llength $outputs]} {
      puts $out [format "%-34s %s" "$group, outputs" [worst_setup -to [get_ports $outputs]]]
    }
  }
  close $out
}
