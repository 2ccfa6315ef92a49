# Duty-cycle balance of the clk_core tree
# Distortion is the fall-edge arrival less the rise-edge arrival at a sink.
# Traced on the routed six-tap layout with the sign-off parasitics (run
# record Duty-cycle distortion of clk_core), at the slow corner:
# - every sg13g2_slgcp_1 shortens the high phase, the more the larger its
#   load: about 41 ps when it drives an inv_8, 32 ps with a buf_8;
# - the spectrum FIFO's word gates sit below the stream output gate, so
#   their 336 sinks lose twice (-61 to -45 ps in mode full);
# - the 48 sinks without a gate keep the root's positive figure, which the
#   buf_8 leaves lengthen by 4 ps each (+33 to +43 ps);
# - mode low read 18 ps above mode full, because timing repair had given the
#   clk_ref side of the combining gate an inv_8 and left an inv_1 on the
#   clk_half side.
# Three resizes after the tree move those classes towards the rest. Each
# was first applied to a routed layout and timed with its parasitics:
# - the inverter below a gate that has gates below it becomes an inv_4,
#   which loads the gate less (+18 ps at the FIFO words), and the inverters
#   that it drives become inv_16 (+5 ps);
# - a buf_8 or buf_16 that drives only sinks without a gate becomes a buf_4
#   (-27 ps at those sinks);
# - both sides of the combining gate become inv_4 and are kept from repair
#   (-17 ps in mode low from the clk_half side, +10 ps in mode full from the
#   clk_ref side).

proc duty_is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]}
}

proc duty_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc duty_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Walk of the tree from its root: each driver with the number of gates above
# it, the cells that drive each net, and the gates that have gates below
proc duty_walk {net gates} {
  global duty_ungated_only duty_gate_nested
  set all_ungated 1
  set has_gate 0
  foreach term [duty_loads $net] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[duty_is_sink $inst]} {
      if {$gates > 0} {
        set all_ungated 0
      }
      continue
    }
    set all_ungated 0
    set out [duty_output_net $inst]
    if {$out eq "NULL"} continue
    if {[string match sg13g2_*lgcp_1 $master] && $pin eq "CLK"} {
      set has_gate 1
      set below [duty_walk $out [expr {$gates + 1}]]
      if {$below} {
        lappend duty_gate_nested $inst
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
      if {[duty_walk $out $gates]} {
        set has_gate 1
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$all_ungated && $driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} {
      lappend duty_ungated_only $inst
    }
  }
  return $has_gate
}

proc duty_resize {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set old [[$inst getMaster] getName]
  if {$old ne $master_name} {
    $inst swapMaster $master
  }
  return "[$inst getName] $old to $master_name"
}

proc balance_duty {} {
  global duty_ungated_only duty_gate_nested
  set block [ord::get_db_block]
  set duty_ungated_only {}
  set duty_gate_nested {}
  set root [duty_output_net [$block findInst u_clocks.u_tmux_core.u_cell]]
  duty_walk $root 0
  set changes {}

  # Gates with gates below: the inverter that each drives, and its loads
  foreach gate $duty_gate_nested {
    set loads [duty_loads [duty_output_net $gate]]
    if {[llength $loads] != 1} continue
    set first [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_inv_} [[$first getMaster] getName]]} continue
    lappend changes [duty_resize $first sg13g2_inv_4]
    foreach term [duty_loads [duty_output_net $first]] {
      set inst [$term getInst]
      if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
        lappend changes [duty_resize $inst sg13g2_inv_16]
      }
    }
  }

  # Buffers that drive only sinks without a gate
  foreach inst $duty_ungated_only {
    lappend changes [duty_resize $inst sg13g2_buf_4]
  }

  # Both sides of the combining gate get the same inverter, kept from repair
  set sides 0
  foreach inst [$block getInsts] {
    if {[string match u_clocks.u_combine.u_invert_* [$inst getName]]} {
      lappend changes [duty_resize $inst sg13g2_inv_4]
      $inst setDoNotTouch 1
      incr sides
    }
  }
  if {$sides != 2} {
    error "duty balance: $sides inverters found at the combining gate, 2 expected"
  }

  foreach change $changes {
    puts "duty balance: $change"
  }
  puts "duty balance: [llength $duty_gate_nested] gates with gates below,\
    [llength $duty_ungated_only] buffers driving only ungated sinks, [llength $changes] cells resized"
  if {[llength $duty_gate_nested] == 0 || [llength $duty_ungated_only] == 0} {
    error "duty balance: the tree has no nested gate or no ungated leaf, so the rules found nothing to act on"
  }
}
