# Metal revision 2: DROP_COUNT clear-on-read, DROP_LOST (IRQ_STATUS and
# IRQ_ENABLE bit 2), no beat taken in the cycle after a drop, and ID bits 3:0
# at 2. The gates are those of the plan's section on spare cells and
# metal-only changes, built from spare cells on the nets that
# eco/map_nets.py finds in the routed netlist for the synthesized netlist's
# names.
set block [ord::get_db_block]
source $::env(ECO_SPARES)
set mask_set $::env(ECO_MASK_SET)
if {![dict exists $::revision_2_modules $mask_set]} {
  error "revision 2: no spare map for mask set $mask_set"
}
set modules [dict get $::revision_2_modules $mask_set]

proc revision_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision 2: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc revision_q {pattern} {
  set net [[[revision_register $pattern] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "revision 2: $pattern drives no net"
  }
  return $net
}

proc revision_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# Nets and pins of the synthesized netlist in the routed one
set synth_nets {_01375_ _28398_ _28394_ _01425_ _22254_ _28199_ _01432_ _28204_ _01405_ _29132_ _01424_
  _01407_ _01418_}
set synth_pins {u_ahb.band_start[2]$_DFF_PP0_/D _56679_/B2 _56680_/A2 _29719_/B _56453_/B _29742_/A1}
set mapped $::env(REPORTS_DIR)/revision_2_nets.tcl
exec python3 eco/map_nets.py --synth $::env(ECO_SYNTH) --routed $::env(ECO_BASE)/6_final.v \
  --liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {*}[concat {*}[lmap net $synth_nets {list --net $net}]] {*}[concat {*}[lmap pin $synth_pins {list --pin $pin}]] \
  --out $mapped >@ stdout
source $mapped

proc revision_net {name} {
  set net [[ord::get_db_block] findNet [string map {\\ {}} $::eco_net($name)]]
  if {$net eq "NULL"} {
    error "revision 2: no net $::eco_net($name) in the database"
  }
  return $net
}

proc revision_pin_net {item} {
  lassign $::eco_pin($item) inst pin net
  set found [[[eco_inst $inst] findITerm $pin] getNet]
  if {$found eq "NULL"} {
    error "revision 2: $inst/$pin is not connected"
  }
  return $found
}

proc revision_move {item net} {
  lassign $::eco_pin($item) inst pin
  eco_connect $inst $pin $net
}

# Existing nets
set write_status [revision_q {u_ahb.write_strobe\\\[1\\\]$*}]
set write_enable [revision_q {u_ahb.write_strobe\\\[2\\\]$*}]
set count_strobe [revision_q {u_ahb.write_strobe\\\[3\\\]$*}]
set in_valid [revision_q {u_stream_in.in_valid$*}]
set drop_pulse [revision_q {u_ingest.drop_event_pulse$*}]
set ingest_enable [revision_q {u_gating.ingest_en$*}]
set hwdata_2 [revision_pin_net {u_ahb.band_start[2]$_DFF_PP0_/D}]
set count_0 [revision_register {u_ahb.drop_count\\\[0\\\]$*}]
set strobe_3 [revision_register {u_ahb.write_strobe\\\[3\\\]$*}]
set irq [revision_register {u_ahb.irq$*}]

set near spare_[dict get $modules near]
set data spare_[dict get $modules data]
set count spare_[dict get $modules count]
set ingest spare_[dict get $modules ingest]
foreach {role module} [list near $near data $data count $count ingest $ingest] {
  set box [[eco_inst ${module}_flop_0] getBBox]
  eco_note [format "%s module %s at %.1f %.1f um" $role $module [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# The root of a clock or reset net through the buffers and inverters of its
# tree, with the number of inverters passed
proc revision_root {net} {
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
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] - kind]} {
      return [list [$driver getName] $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "revision 2: no root for [$net getName] within 64 cells"
}

proc revision_feeds_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A new flop takes the clock and reset of the irq register: its own net where
# that comes from the same root, else the nearest such net with a load in
# hand under the fanout limit of 8. The new flops capture from the bus, so
# sign-off holds their clock within 0.5 ns of the mean of the port
# registers. A clock net is therefore taken only from the register file's
# own registers, and only a leaf that drives no buffer of the tree: at the
# grade the nearest such net also fed two tree buffers and came 0.54 ns early.
proc revision_flop_nets {flop_name reference} {
  set block [ord::get_db_block]
  set flop [eco_inst $flop_name]
  set flop_box [$flop getBBox]
  foreach pin {CLK RESET_B} {
    set root [revision_root [[$reference findITerm $pin] getNet]]
    set own [[$flop findITerm $pin] getNet]
    if {$own ne "NULL" && [revision_root $own] eq $root} {
      eco_note "$flop_name/$pin stays on [$own getName] from [lindex $root 0]"
      continue
    }
    # each net is judged once, by its sink nearest to the flop
    set chosen ""
    set chosen_distance 1e18
    set judged [dict create]
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$inst getName] eq $flop_name} {
        continue
      }
      if {$pin eq "CLK" && ![string match u_ahb.* [$inst getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {![dict exists $judged $name]} {
        dict set judged $name [expr {[revision_loads $net] < 8 && [revision_root $net] eq $root
                                     && !($pin eq "CLK" && [revision_feeds_tree $net])}]
      }
      if {![dict get $judged $name]} {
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
      error "revision 2: every $pin net from [lindex $root 0] holds 8 loads"
    }
    eco_note [format "%s/%s from %s on %s, %.0f um away" $flop_name $pin [lindex $root 0] [$chosen getName] \
      [expr {$chosen_distance / 1000.0}]]
    eco_connect $flop_name $pin $chosen
  }
}

# Flops: IRQ_ENABLE bit 2 in the near module, DROP_LOST in the data module
revision_flop_nets ${near}_flop_0 $irq
revision_flop_nets ${data}_flop_0 $irq
set enable_2 [eco_output_net ${near}_flop_0 Q]
set drop_lost [eco_output_net ${data}_flop_0 Q]

# Read strobe of DROP_COUNT into the count strobe register:
# start_reg && !access_write && access_index[2:0] == 5
eco_connect ${near}_nor2_0 A [revision_net _01375_]
eco_connect ${near}_nor2_0 B [revision_net _28398_]
set start_reg [eco_output_net ${near}_nor2_0 Y]
eco_connect ${near}_nand2_0 A $start_reg
eco_connect ${near}_nand2_0 B [revision_net _28394_]
set start_read_n [eco_output_net ${near}_nand2_0 Y]
eco_connect ${near}_nand2_1 A [revision_net _01425_]
eco_connect ${near}_nand2_1 B [revision_net _22254_]
set index_5_n [eco_output_net ${near}_nand2_1 Y]
eco_connect ${near}_nor2_1 A $start_read_n
eco_connect ${near}_nor2_1 B $index_5_n
eco_connect [$strobe_3 getName] D [eco_output_net ${near}_nor2_1 Y]

# DROP_LOST and IRQ_ENABLE bit 2
eco_connect ${count}_nor2_0 A [revision_net _01418_]
eco_connect ${count}_nor2_0 B $count_strobe
set saturated [eco_output_net ${count}_nor2_0 Y]
eco_connect ${count}_nand2_0 A $saturated
eco_connect ${count}_nand2_0 B [revision_net _01407_]
set lost_set_n [eco_output_net ${count}_nand2_0 Y]
eco_connect ${data}_nand2_0 A $write_status
eco_connect ${data}_nand2_0 B $hwdata_2
set keep_n [eco_output_net ${data}_nand2_0 Y]
eco_connect ${data}_nand2_1 A $drop_lost
eco_connect ${data}_nand2_1 B $keep_n
set held_n [eco_output_net ${data}_nand2_1 Y]
# the OAI21 with one input low is a NAND2
eco_connect ${data}_oai21_0 A1 $held_n
eco_connect ${data}_oai21_0 A2 [$block findNet ${data}_tie_low_0]
eco_connect ${data}_oai21_0 B1 $lost_set_n
set lost_next [eco_output_net ${data}_oai21_0 Y]
eco_connect ${data}_flop_0 D $lost_next
eco_connect ${data}_mux2_0 A0 $enable_2
eco_connect ${data}_mux2_0 A1 $hwdata_2
eco_connect ${data}_mux2_0 S $write_enable
set enable_next [eco_output_net ${data}_mux2_0 X]
eco_connect ${near}_flop_0 D $enable_next

# irq with DROP_LOST enabled
eco_connect ${data}_aoi21_0 A1 $lost_next
eco_connect ${data}_aoi21_0 A2 $enable_next
eco_connect ${data}_aoi21_0 B1 [revision_net _29132_]
eco_connect ${data}_inv_0 A [eco_output_net ${data}_aoi21_0 Y]
eco_connect [$irq getName] D [eco_output_net ${data}_inv_0 Y]

# Read-back at bit 2: IRQ_STATUS in the low half of the index decode,
# IRQ_ENABLE in the high half
eco_connect ${near}_mux2_0 A0 [revision_net _28199_]
eco_connect ${near}_mux2_0 A1 $lost_next
eco_connect ${near}_mux2_0 S [revision_net _01432_]
revision_move _56679_/B2 [eco_output_net ${near}_mux2_0 X]
eco_connect ${near}_inv_0 A [revision_net _28204_]
eco_connect ${near}_aoi21_0 A1 [revision_net _01405_]
eco_connect ${near}_aoi21_0 A2 $enable_next
eco_connect ${near}_aoi21_0 B1 [eco_output_net ${near}_inv_0 Y]
revision_move _56680_/A2 [eco_output_net ${near}_aoi21_0 Y]

# DROP_COUNT bit 0 takes the drop in the cycle after a read
# (the register and the read-back of bit 0 move first, so that the new
# gate's own input stays on the old net)
set count_0_next [eco_output_net ${count}_inv_0 Y]
eco_note "bit 0 of DROP_COUNT: [eco_move_loads [revision_net _01424_] $count_0_next] loads moved"
eco_connect ${count}_aoi21_0 A1 $count_strobe
eco_connect ${count}_aoi21_0 A2 [revision_net _01407_]
eco_connect ${count}_aoi21_0 B1 [revision_net _01424_]
eco_connect ${count}_inv_0 A [eco_output_net ${count}_aoi21_0 Y]

# Ingest takes no beat in the cycle after a drop
eco_connect ${ingest}_inv_0 A $in_valid
eco_connect ${ingest}_nor2_0 A [eco_output_net ${ingest}_inv_0 Y]
eco_connect ${ingest}_nor2_0 B $drop_pulse
set valid [eco_output_net ${ingest}_nor2_0 Y]
revision_move _29719_/B $valid
revision_move _56453_/B $valid
eco_connect ${ingest}_nor2_1 A $ingest_enable
eco_connect ${ingest}_nor2_1 B $drop_pulse
eco_connect ${ingest}_inv_1 A [eco_output_net ${ingest}_nor2_1 Y]
revision_move _29742_/A1 [eco_output_net ${ingest}_inv_1 Y]

# ID bits 3:0
source flow/eco_revision.tcl
