# Worst setup and hold slack at every port of ifp, flat or through its model

set role $::env(MODEL_ROLE)
set out $::env(MODEL_OUT)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(MODEL_LEFS) {
  read_lef $lef
}
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}

# The flat block reads the routed layout and its parasitics, and the top
# reads the block's abstract and model inside a netlist of its own, with the
# constraints that the flat session wrote.
if {$role eq "flat"} {
  read_def $::env(MODEL_DEF)
  read_spef $::env(MODEL_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/ifp_$::env(MODEL_MODE).sdc
} else {
  read_verilog $out/top.v
  link_design ifp_top
  read_sdc $out/top.sdc
}
set_propagated_clock [all_clocks]

proc worst_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    return none
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
  return [format %.4f [sta::time_sta_ui $slack]]
}

# Port slacks
proc write_slacks {path} {
  set table [open $path w]
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    puts $table "[get_full_name $port]\t[get_property $port direction]\t[worst_slack $port max]\t[worst_slack $port min]"
  }
  close $table
}

# The flat block is timed twice, first as the sign-off run times it, then with
# every arc cut that leaves a pin held constant by case analysis. This timer
# takes the slew of such a pin into the gate that it drives (the side inputs
# of the clock muxes, the reset pins of flops without a reset), which makes
# the late clock about 10 ps later at the slow corner. The router's timer,
# which writes the models, leaves those slews out, so the models are held to
# the second timing.
if {$role eq "flat"} {
  write_slacks $out/flat_signoff.tsv
  set cut {}
  foreach edge [sta::disabled_edges_sorted] {
    set from [$edge from_pin]
    set to [$edge to_pin]
    if {[sta::pin_sim_logic_value $from] in {0 1} && [sta::pin_sim_logic_value $to] ni {0 1}} {
      dict set cut [list [get_full_name [$from instance]] [get_name [$from port]] [get_name [$to port]]] 1
    }
  }
  if {![dict size $cut]} {
    error "no arc out of a constant pin into a live one, so the case analysis is not as expected"
  }
  dict for {arc _} $cut {
    lassign $arc instance from to
    set_disable_timing -from $from -to $to [get_cells $instance]
  }
  puts "model timing: [dict size $cut] arcs out of constant pins cut"
}
write_slacks $out/$role.tsv

# The flat session also writes its constraints as read, and the clock
# arrival at the register that each clock's port budgets count from
if {$role eq "flat"} {
  write_sdc -digits 6 $out/flat.sdc
  set references [open $out/references.txt w]
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    puts $references "$clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
  close $references

  # Clocks that launch the paths to each output
  set launches [open $out/launches.txt w]
  foreach port [get_ports -filter "direction == output" *] {
    set clocks {}
    foreach clock [all_clocks] {
      if {[llength [sta::find_timing_paths -from $clock -to $port -path_delay max -group_path_count 1]]} {
        lappend clocks [get_name $clock]
      }
    }
    puts $launches "[get_full_name $port] $clocks"
  }
  close $launches
}
puts "model timing: $role done"
