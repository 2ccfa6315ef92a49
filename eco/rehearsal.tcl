# Rehearsal of a change on spare cells: the DROP_SATURATED sticky bit of
# eco/rehearsal.patch, built in metal from the spare module nearest
# to the irq register
#
#   saturated = !strobe && (sticky || (enable && count[14:0] all ones && count[15]))
#   irq_d     = old irq_d || (saturated && irq_enable_next[0])
#
# enable is the drop counter's gate enable (a drop or the clearing write),
# which stands for the drop itself once the write is excluded. The AND of
# count[14:0] exists in the counter's logic; eco/find_net.py finds it
# by simulation. Gates: two inverters, two NOR2, one AOI21 and two NAND2,
# or, where that AND is found in true polarity, a MUX2 in place of the first
# inverter and NOR2.

set block [ord::get_db_block]

proc rehearsal_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "rehearsal: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc rehearsal_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "rehearsal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc rehearsal_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# existing nets
set irq [rehearsal_register {u_ahb.irq$*}]
set enable0 [rehearsal_register {u_ahb.irq_enable\\\[0\\\]$*}]
set strobe [rehearsal_register {u_ahb.write_strobe\\\[3\\\]$*}]
set count15 [rehearsal_register {u_ahb.drop_count\\\[15\\\]$*}]
set gate [rehearsal_register {u_ahb.u_drop_gate.u_cell}]
set irq_d [rehearsal_net $irq D]
set enable0_next [rehearsal_net $enable0 D]
set strobe_q [rehearsal_net $strobe Q]
set count15_q [rehearsal_net $count15 Q]
set drop_enable [rehearsal_net $gate GATE]

set found [exec python3 eco/find_net.py --netlist $::env(ECO_BASE)/6_final.v \
  --liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --and {u_ahb.drop_count[0]$*} --and {u_ahb.drop_count[1]$*} --and {u_ahb.drop_count[2]$*} \
  --and {u_ahb.drop_count[3]$*} --and {u_ahb.drop_count[4]$*} --and {u_ahb.drop_count[5]$*} \
  --and {u_ahb.drop_count[6]$*} --and {u_ahb.drop_count[7]$*} --and {u_ahb.drop_count[8]$*} \
  --and {u_ahb.drop_count[9]$*} --and {u_ahb.drop_count[10]$*} --and {u_ahb.drop_count[11]$*} \
  --and {u_ahb.drop_count[12]$*} --and {u_ahb.drop_count[13]$*} --and {u_ahb.drop_count[14]$*}]
# Synthesis may leave the AND of count[14:0] in either polarity
if {![regexp -line {^find net: (\S+) (inverted|true)$} $found - count_name polarity]} {
  error "rehearsal: no net holds the AND or NAND of count\[14:0\]:\n$found"
}
set count_name [string map {\\ {}} $count_name]
set count_net [$block findNet $count_name]
if {$count_net eq "NULL"} {
  error "rehearsal: no net $count_name in the database"
}
eco_note "[expr {$polarity eq "inverted" ? "NAND" : "AND"}] of drop_count\[14:0\] found on $count_name"

# the spare module nearest to the irq register
set irq_box [$irq getBBox]
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_0$} [$inst getName] - k]} {
    set box [$inst getBBox]
    set d [expr {abs([$box xMin] - [$irq_box xMin]) + abs([$box yMin] - [$irq_box yMin])}]
    if {$d < $best_distance} {
      set best $k
      set best_distance $d
    }
  }
}
if {$best eq ""} {
  error "rehearsal: no spare module"
}
set spare "spare_$best"
eco_note [format "module %s, %.0f um from the irq register" $spare [expr {$best_distance / 1000.0}]]

# The root of a clock or reset net, through the buffers and inverters of its
# tree: the first other driver (a gate, a mux or a register) or the port,
# with the number of inverters passed
proc rehearsal_root {net} {
  set inverted 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master - kind]} {
      return [list [$driver getName] $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [rehearsal_net $driver A]
  }
  error "rehearsal: no root for [$net getName] within 64 cells"
}

# The sticky register takes the reset and the clock of the irq register: the
# net nearest to the spare flop, among those that come from the same root in
# the same polarity (an ungated clk_fab leaf, a buffer of the fabric reset),
# that holds a load in hand under the fanout limit of 8
set flop [eco_inst ${spare}_flop_0]
set flop_box [$flop getBBox]
foreach pin {RESET_B CLK} {
  set root [rehearsal_root [rehearsal_net $irq $pin]]
  set chosen ""
  set chosen_distance 1e18
  set seen [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$inst getName] eq [$flop getName]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[rehearsal_loads $net] >= 8 || [rehearsal_root $net] ne $root} {
      continue
    }
    set box [$inst getBBox]
    set d [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
    if {$d < $chosen_distance} {
      set chosen $net
      set chosen_distance $d
    }
  }
  if {$chosen eq ""} {
    error "rehearsal: every $pin net from [lindex $root 0] holds 8 loads"
  }
  eco_note [format "%s from %s on %s, %.0f um from the spare flop" $pin [lindex $root 0] \
    [$chosen getName] [expr {$chosen_distance / 1000.0}]]
  eco_connect ${spare}_flop_0 $pin $chosen
}
set sticky [eco_output_net ${spare}_flop_0 Q]

# saturated = !strobe && (sticky || (enable && count[14:0] all ones && count[15]))
if {$polarity eq "inverted"} {
  eco_connect ${spare}_inv_0 A $count15_q
  set count15_n [eco_output_net ${spare}_inv_0 Y]
  eco_connect ${spare}_nor2_0 A $count_net
  eco_connect ${spare}_nor2_0 B $count15_n
  set all_ones [eco_output_net ${spare}_nor2_0 Y]
} else {
  # all ones = count[15] ? AND of count[14:0] : 0, in the module's MUX2
  eco_connect ${spare}_mux2_0 A0 [$block findNet ${spare}_tie_low_0]
  eco_connect ${spare}_mux2_0 A1 $count_net
  eco_connect ${spare}_mux2_0 S $count15_q
  set all_ones [eco_output_net ${spare}_mux2_0 X]
}
eco_connect ${spare}_aoi21_0 A1 $drop_enable
eco_connect ${spare}_aoi21_0 A2 $all_ones
eco_connect ${spare}_aoi21_0 B1 $sticky
set hold_n [eco_output_net ${spare}_aoi21_0 Y]
eco_connect ${spare}_nor2_1 A $strobe_q
eco_connect ${spare}_nor2_1 B $hold_n
set saturated [eco_output_net ${spare}_nor2_1 Y]
eco_connect ${spare}_flop_0 D $saturated

# irq_d = old irq_d || (saturated && irq_enable_next[0])
eco_connect ${spare}_nand2_0 A $saturated
eco_connect ${spare}_nand2_0 B $enable0_next
set raise_n [eco_output_net ${spare}_nand2_0 Y]
eco_connect ${spare}_inv_1 A $irq_d
set old_n [eco_output_net ${spare}_inv_1 Y]
eco_connect ${spare}_nand2_1 A $old_n
eco_connect ${spare}_nand2_1 B $raise_n
set new_irq_d [eco_output_net ${spare}_nand2_1 Y]
eco_connect [$irq getName] D $new_irq_d
