# Duty-cycle distortion of clk_core in one mode at the slow corner, on a saved
# stage of the flow, for DUTY_CHOOSE = 1 the head cell sizes of each gate
# branch that centre its sinks in the window, and for DUTY_CHOOSE = 2 the
# sizes of the buffers and inverters above the leaves of sinks still off
# the centre

set mode $::env(DUTY_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[string match *.def $::env(DUTY_DB)]} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DUTY_DB)
} else {
  read_db $::env(DUTY_DB)
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints ifp_$mode.sdc]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set clock [get_clocks clk_core]
lassign [$clock waveform] rise_edge fall_edge
set rise_edge [sta::time_sta_ui $rise_edge]
set fall_edge [sta::time_sta_ui $fall_edge]

# Sinks of clk_core, as the clock check takes them
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set drives_clock 0
  foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks [get_full_name $pin]
  }
}
if {[llength $sinks] < 100} {
  error "duty: only [llength $sinks] sinks of clk_core found in mode $mode"
}

# Fall-edge less rise-edge arrival at a sink, each midway between early and
# late, in ps
proc distortion {pin} {
  global rise_edge fall_edge
  with_output_to_variable text [list report_arrival -digits 5 [get_pins $pin]]
  set rise ""
  set fall ""
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set rise [expr {($early + $late) / 2 - $rise_edge}]
    }
    if {[regexp {^\(clk_core v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      set fall [expr {($early + $late) / 2 - $fall_edge}]
    }
  }
  if {$rise eq "" || $fall eq ""} {
    error "duty: no arrival of both clk_core edges at $pin"
  }
  expr {1000.0 * ($fall - $rise)}
}

# Branch of a sink: the nearest clock gate above it through buffers and
# inverters, or the root for a sink without a gate
proc branch_of {pin} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_1 $master]} {
      return [expr {[string match u_clocks.* [$inst getName]] ? "root" : [$inst getName]}]
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return root
    }
    set net [[$inst findITerm A] getNet]
  }
}

set branches {}
foreach pin $sinks {
  dict lappend branches [branch_of $pin] $pin
}

# Trial sizes are this session's own, so a kept cell may change here too
proc swap {inst master_name} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

proc measure_all {} {
  global sinks
  set values {}
  foreach pin $sinks {
    dict set values $pin [distortion $pin]
  }
  return $values
}

proc summary {values} {
  set list [dict values $values]
  format "min %.1f max %.1f worst %.1f ps" [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] \
    [tcl::mathfunc::max {*}[lmap value $list {expr {abs($value)}}]]
}

set values [measure_all]
puts "duty: $mode before: [llength $sinks] sinks in [dict size $branches] branches, [summary $values]"

if {$::env(DUTY_CHOOSE) == 1} {
  set centre $::env(DUTY_CENTRE)

  # Head cells of a branch: the buffers and inverters that its gate drives,
  # or for the root branch the cells that drive its sinks
  proc heads {branch pins} {
    set block [ord::get_db_block]
    set cells {}
    if {$branch eq "root"} {
      foreach pin $pins {
        lassign [split $pin /] inst_name term_name
        set driver [[[[$block findInst $inst_name] findITerm $term_name] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend cells [$driver getInst]
        }
      }
    } else {
      foreach term [[[[$block findInst $branch] findITerm GCLK] getNet] getITerms] {
        if {![$term isOutputSignal]} {
          lappend cells [$term getInst]
        }
      }
    }
    set heads {}
    foreach inst [lsort -unique $cells] {
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
      # A root head must drive sinks alone, or a change would move the gates
      # below it too
      set trunk 0
      foreach term [[[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] getITerms] {
        if {![$term isOutputSignal] && [regexp {^sg13g2_(buf|inv|\w*lgcp)_} [[[$term getInst] getMaster] getName]]} {
          set trunk 1
        }
      }
      if {$branch eq "root" && $trunk} continue
      lappend heads $inst
    }
    return $heads
  }

  # Sinks whose distortion a head change moves: the branch's own and those
  # of the gates below it, a few of each
  proc sample {pins} {
    set count [llength $pins]
    if {$count <= 12} {
      return $pins
    }
    set picked {}
    for {set i 0} {$i < 12} {incr i} {
      lappend picked [lindex $pins [expr {$i * ($count - 1) / 11}]]
    }
    return $picked
  }

  proc cost {pins centre} {
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, abs([distortion $pin] - $centre))}]
    }
    return $worst
  }

  # Branches below each gate, found from the gates that the branch's tree
  # drives
  set below {}
  foreach branch [dict keys $branches] {
    dict set below $branch {}
  }
  foreach branch [dict keys $branches] {
    if {$branch eq "root"} continue
    set inst [$block findInst $branch]
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set parent root
        break
      }
      set up [$driver getInst]
      set master [[$up getMaster] getName]
      if {[string match sg13g2_*lgcp_1 $master]} {
        set parent [expr {[string match u_clocks.* [$up getName]] ? "root" : [$up getName]}]
        break
      }
      set net [[$up findITerm A] getNet]
    }
    if {$parent ne "root" && [dict exists $below $parent]} {
      dict lappend below $parent $branch
    }
  }

  # Upper branches first, so that a nested gate is centred after its parent
  set order {}
  foreach branch [dict keys $branches] {
    if {$branch ne "root" && [llength [dict get $below $branch]]} {
      lappend order $branch
    }
  }
  foreach branch [dict keys $branches] {
    if {$branch ni $order} {
      lappend order $branch
    }
  }

  set changes {}

  # Root of the tree first: the cells that the clock unit's output drives
  # move every sink alike, so they shift the whole spread towards the centre
  set root_net [[[$block findInst u_clocks.u_tmux_core.u_cell] findITerm Y] getNet]
  set roots {}
  foreach term [$root_net getITerms] {
    if {![$term isOutputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [[[$term getInst] getMaster] getName]]} {
      lappend roots [$term getInst]
    }
  }
  set everywhere [lmap i [lsearch -all $sinks *] {expr {$i % 16 == 0 ? [lindex $sinks $i] : [continue]}}]
  foreach inst $roots {
    set master [[$inst getMaster] getName]
    regexp {^sg13g2_(buf|inv)_} $master -> kind
    set best $master
    set best_cost [cost $everywhere $centre]
    foreach size {4 8 16} {
      swap $inst sg13g2_${kind}_$size
      set trial [cost $everywhere $centre]
      if {$trial < $best_cost - 1.0} {
        set best_cost $trial
        set best sg13g2_${kind}_$size
      }
    }
    swap $inst $best
    puts "duty: root cell [$inst getName] $master, chosen $best"
    if {$best ne $master} {
      lappend changes "[$inst getName] $master $best"
    }
  }

  foreach branch $order {
    set heads [heads $branch [dict get $branches $branch]]
    if {![llength $heads]} continue
    set pins [sample [dict get $branches $branch]]
    foreach nested [dict get $below $branch] {
      lappend pins {*}[sample [dict get $branches $nested]]
    }
    set kind [lindex [regexp -inline {^sg13g2_(buf|inv)_} [[[lindex $heads 0] getMaster] getName]] 1]
    set original [lmap inst $heads {[$inst getMaster] getName}]
    set best_cost [cost $pins $centre]
    set best ""
    foreach size {2 4 8 16} {
      set master [[ord::get_db] findMaster sg13g2_${kind}_$size]
      foreach inst $heads {
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> own] && $own eq $kind} {
          swap $inst sg13g2_${kind}_$size
        }
      }
      set trial [cost $pins $centre]
      if {$trial < $best_cost - 1.0} {
        set best_cost $trial
        set best sg13g2_${kind}_$size
      }
    }
    foreach inst $heads name $original {
      set master [expr {$best ne "" && [string match sg13g2_${kind}_* $name] ? $best : $name}]
      swap $inst $master
      if {$master ne $name} {
        lappend changes "[$inst getName] $name $master"
      }
    }
  }

  # Leaf drivers whose sinks still lie far from the centre
  set leaves {}
  foreach pin $sinks {
    lassign [split $pin /] inst_name term_name
    set driver [[[[$block findInst $inst_name] findITerm $term_name] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  dict for {name pins} $leaves {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} continue
    set out_pin [expr {$kind eq "inv" ? "Y" : "X"}]
    set trunk 0
    foreach term [[[$inst findITerm $out_pin] getNet] getITerms] {
      if {![$term isOutputSignal] && [regexp {^sg13g2_(buf|inv|\w*lgcp)_} [[[$term getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    if {$trunk} continue
    set best_cost [cost $pins $centre]
    if {$best_cost <= $::env(DUTY_BAND)} continue
    set best $master
    foreach size {2 4 8 16} {
      swap $inst sg13g2_${kind}_$size
      set trial [cost $pins $centre]
      if {$trial < $best_cost - 1.0} {
        set best_cost $trial
        set best sg13g2_${kind}_$size
      }
    }
    swap $inst $best
    if {$best ne $master} {
      set changed 0
      for {set i 0} {$i < [llength $changes]} {incr i} {
        if {[lindex $changes $i 0] eq $name} {
          lset changes $i 2 $best
          set changed 1
        }
      }
      if {!$changed} {
        lappend changes "$name $master $best"
      }
    }
  }

  set out [open $::env(DUTY_OUT) w]
  puts $out [join $changes \n]
  close $out
  set values [measure_all]
  puts "duty: $mode after [llength $changes] head changes: [summary $values] (centre $centre ps)"
  foreach branch $order {
    set list [lmap pin [dict get $branches $branch] {dict get $values $pin}]
    puts [format "duty: branch %-45s %5d sinks %7.1f to %7.1f ps" $branch [llength $list] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
}

# Delay chains
# The tree builder delays a branch near the root with a string of buffers
# that each drive one cell of about 10 fF. A sg13g2_buf_8 at that load
# lengthens the high phase by 8 to 9 ps, so four of them put a branch 35 ps
# off the others, which neither the gate heads nor the leaf driver can take
# back, and a buf_4 that drives a gate alone shortens it by 28 ps. Each
# buffer or inverter above a sink off the centre, through unit gates, with
# 64 sinks below it at most, is sized for those sinks.
if {$::env(DUTY_CHOOSE) == 2} {
  set centre $::env(DUTY_CENTRE)
  set band $::env(DUTY_BAND)
  set is_sink {}
  foreach pin $sinks {
    dict set is_sink $pin 1
  }

  proc output_net {inst} {
    set master [[$inst getMaster] getName]
    set pin [expr {[string match sg13g2_inv_* $master] ? "Y" : [string match sg13g2_*lgcp_1 $master] ? "GCLK" : "X"}]
    [$inst findITerm $pin] getNet
  }

  proc unit_gate {inst} {
    expr {[string match sg13g2_*lgcp_1 [[$inst getMaster] getName]] && ![string match u_clocks.* [$inst getName]]}
  }

  proc sinks_below {inst limit} {
    global is_sink
    set found {}
    set front [list $inst]
    while {[llength $front]} {
      set next {}
      foreach cell $front {
        foreach term [[output_net $cell] getITerms] {
          if {[$term isOutputSignal]} continue
          set load [$term getInst]
          set name [string map {\\ {}} "[$load getName]/[[$term getMTerm] getName]"]
          if {[dict exists $is_sink $name]} {
            lappend found $name
          } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$load getMaster] getName]] || [unit_gate $load]} {
            lappend next $load
          } else {
            return {}
          }
        }
      }
      if {[llength $found] > $limit} {
        return {}
      }
      set front $next
    }
    return $found
  }

  proc chain_cost {pins centre} {
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, abs([distortion $pin] - $centre))}]
    }
    return $worst
  }

  # Cells above each sink off the centre, leaf first, up to its gate or the
  # clock unit, with 64 sinks below them at most
  set root_net [[[$block findInst u_clocks.u_tmux_core.u_cell] findITerm Y] getNet]
  set cells {}
  foreach pin $sinks {
    if {abs([distortion $pin] - $centre) <= $band} continue
    lassign [split $pin /] inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    while {$net ne $root_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[unit_gate $inst]} {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} break
      if {[dict exists $cells [$inst getName]]} break
      set below [sinks_below $inst 64]
      if {![llength $below]} break
      dict set cells [$inst getName] $below
      set net [[$inst findITerm A] getNet]
    }
  }

  set changes {}
  dict for {name pins} $cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    regexp {^sg13g2_(buf|inv)_} $master -> kind
    set best $master
    set best_cost [chain_cost $pins $centre]
    if {$best_cost <= $band} continue
    foreach size {2 4 8 16} {
      swap $inst sg13g2_${kind}_$size
      set trial [chain_cost $pins $centre]
      if {$trial < $best_cost - 1.0} {
        set best_cost $trial
        set best sg13g2_${kind}_$size
      }
    }
    swap $inst $best
    puts [format "duty: chain cell %s %s, %d sinks below, chosen %s at %.1f ps from the centre" \
      $name $master [llength $pins] $best $best_cost]
    if {$best ne $master} {
      lappend changes "$name $master $best"
    }
  }

  set out [open $::env(DUTY_OUT) w]
  puts $out [join $changes \n]
  close $out
  set values [measure_all]
  puts "duty: $mode after [llength $changes] chain changes of [dict size $cells] cells: [summary $values] (centre $centre ps)"
}

set out [open $::env(DUTY_REPORT) w]
dict for {pin value} $values {
  puts $out "$pin\t[format %.2f $value]"
}
close $out
