# Metal revision 3: the core reset is asserted on clk_core, the held twiddle
# request and the bridge's access registers lose their clear, and ID bits 3:0
# are 3. The two stages of the core reset synchronizer lose their clear and
# sample it on D instead: the first stage's D moves from its tie cell to the
# clear, and both clears move to that tie cell.
set block [ord::get_db_block]

proc revision_stage {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_resets.u_core_reset.u_sync.${name}*" [$inst getName]]
        && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm RESET_B] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision 3: [llength $found] registers for the core reset's $name"
  }
  return [lindex $found 0]
}

proc revision_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revision 3: [$inst getName]/$pin is open"
  }
  return $net
}

set stage1 [revision_stage stage1]
set stage2 [revision_stage stage2]

# The clear is one net on both stages, and the first stage's D is a tie high
# of its own
set clear [revision_pin_net $stage1 RESET_B]
if {[[revision_pin_net $stage2 RESET_B] getName] ne [$clear getName]} {
  error "revision 3: the two stages of the core reset have different clears"
}
set tie [revision_pin_net $stage1 D]
set drivers [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne "sg13g2_tiehi"} {
  error "revision 3: the first stage's D is not driven by one tie high"
}
set tie_loads [llength [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
if {$tie_loads != 1} {
  error "revision 3: the first stage's tie high has $tie_loads loads, not 1"
}

eco_connect [$stage1 getName] D $clear
eco_connect [$stage1 getName] RESET_B $tie
eco_connect [$stage2 getName] RESET_B $tie

# The held twiddle request in the register file and the bridge's access
# registers: the clears of their 41 registers each go high. A reset net that
# feeds only such registers is cut at its tree buffer, whose input moves to a
# constant; every other register moves on its own. The constants come from
# free spare cells whose tied inputs already give a high output (INV and NOR2
# with low inputs, NAND2 with a low input), with at most 8 loads each and
# every load within 400 um, so that the net's slew stays in the kit's limit:
# a NOR2 on 774 um of wire gave 2.79 ns against 2.507 ns.
set held {}
foreach {pattern group} {{^u_ahb\.tw_req_(addr|wdata|write)} "held request" {^u_twiddle\.access_(addr|wdata|write)} "access"} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 41} {
    error "revision 3: [llength $found] registers of the $group, not 41"
  }
  set held [concat $held $found]
}

proc revision_input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc revision_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets {}
set nets_seen {}
foreach name $held {
  set net [revision_pin_net [eco_inst $name] RESET_B]
  if {[lsearch -exact $nets_seen [$net getName]] >= 0} {
    continue
  }
  lappend nets_seen [$net getName]
  set loads [revision_input_loads $net]
  set own [lmap iterm $loads {expr {[lsearch -exact $held [[$iterm getInst] getName]] >= 0 ? 1 : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $own] == [llength $loads] && [llength $drivers] == 1
      && [string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
    lappend targets [list [[lindex $drivers 0] getName] A]
    eco_note "reset net [$net getName] feeds [llength $loads] held registers alone: its buffer's input goes high"
  } else {
    foreach iterm $loads {
      set inst_name [[$iterm getInst] getName]
      if {[lsearch -exact $held $inst_name] >= 0} {
        lappend targets [list $inst_name RESET_B]
      }
    }
  }
}

# Free constant highs in the spare modules
proc revision_tied_high {inst {free 1}} {
  if {![regexp {^spare_\d+_(inv|nor2|nand2)_\d$} [$inst getName] - kind]} {
    return 0
  }
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {$free && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      } elseif {[string match spare_*_tie_low_* [$net getName]]} {
        incr low
      } elseif {[string match spare_*_tie_high* [$net getName]]} {
        incr high
      } else {
        return 0
      }
    }
  }
  return [expr {$kind eq "nand2" ? $low > 0 : $high == 0}]
}

set sources [lmap inst [$block getInsts] {expr {[revision_tied_high $inst] ? [$inst getName] : [continue]}}]

proc revision_distance {a b} {
  lassign [revision_centre [eco_inst $a]] ax ay
  lassign [revision_centre [eco_inst $b]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each round serves the pin with the fewest sources within reach, from the
# one of those sources that reaches the most remaining pins, nearest on
# average, and gives it up to 8 pins within reach, those with the fewest
# sources first, so that the constant nets stay short and no pin is left
# without a source
set units [[$block getTech] getDbUnitsPerMicron]
set reach [expr {400 * $units}]
set ::revision_span [expr {450 * $units}]
# A group also keeps the half perimeter of its box, source included, within
# 450 um, since pins spread round a source lengthen the net
proc revision_reached {source targets reach} {
  set ranked [lsort -integer -index 1 [lmap target $targets {list $target [revision_distance $source [lindex $target 0]]}]]
  set ranked [lmap item $ranked {expr {[lindex $item 1] <= $reach ? $item : [continue]}}]
  set ranked [lsort -integer -index 2 [lmap item $ranked {list {*}$item $::revision_choice([lindex $item 0])}]]
  lassign [revision_centre [eco_inst $source]] x0 y0
  set box [list $x0 $y0 $x0 $y0]
  set group {}
  foreach item $ranked {
    lassign [revision_centre [eco_inst [lindex $item 0 0]]] x y
    lassign $box xl yl xh yh
    set grown [list [expr {min($xl, $x)}] [expr {min($yl, $y)}] [expr {max($xh, $x)}] [expr {max($yh, $y)}]]
    lassign $grown xl yl xh yh
    if {($xh - $xl) + ($yh - $yl) <= $::revision_span} {
      lappend group $item
      set box $grown
    }
  }
  return $group
}
while {[llength $targets] > 0} {
  set hardest ""
  array unset ::revision_choice
  foreach target $targets {
    set count [llength [lmap source $sources {expr {[revision_distance $source [lindex $target 0]] <= $reach ? 1 : [continue]}}]]
    set ::revision_choice($target) $count
    if {$hardest eq "" || $count < $fewest} {
      set hardest $target
      set fewest $count
    }
  }
  set best ""
  foreach source $sources {
    if {[revision_distance $source [lindex $hardest 0]] > $reach} {
      continue
    }
    set group [lrange [revision_reached $source $targets $reach] 0 7]
    set total 0
    foreach item $group {
      incr total [lindex $item 1]
    }
    set mean [expr {double($total) / [llength $group]}]
    if {$best eq "" || [llength $group] > [llength $best_group]
        || ([llength $group] == [llength $best_group] && $mean < $best_mean)} {
      set best $source
      set best_mean $mean
      set best_group $group
    }
  }
  if {$best eq ""} {
    error "revision 3: no free constant high within 400 um of [lindex $hardest 0]"
  }
  if {[lsearch -exact [lmap item $best_group {lindex $item 0}] $hardest] < 0} {
    set best_group [lreplace $best_group end end [list $hardest [revision_distance $best [lindex $hardest 0]] $fewest]]
  }
  set sources [lsearch -all -inline -not -exact $sources $best]
  set taken [lmap item $best_group {lindex $item 0}]
  set targets [lmap target $targets {expr {[lsearch -exact $taken $target] < 0 ? $target : [continue]}}]
  set high [eco_output_net $best Y]
  set farthest 0
  foreach item $best_group {
    lassign $item target distance
    eco_connect {*}$target $high
    set farthest [expr {max($farthest, $distance)}]
  }
  eco_note [format "constant high %s drives %d pins, the farthest %.0f um away" $best [llength $best_group] \
    [expr {double($farthest) / $units}]]
}

# ID bits 3:0
source flow/eco_revision.tcl

# The result: the stages sample the clear, every listed clear is held high,
# and each ID bit reads from the tie cell of its value alone
proc revision_constant_high {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    return 0
  }
  set driver [lindex $drivers 0]
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [revision_constant_high [revision_pin_net $driver A]]
  }
  if {$master eq "sg13g2_tiehi"} {
    return 1
  }
  return [revision_tied_high $driver 0]
}

if {[[revision_pin_net $stage1 D] getName] ne [$clear getName]} {
  error "revision 3: the first stage does not sample the clear"
}
foreach name [concat [list [$stage1 getName] [$stage2 getName]] $held] {
  if {![revision_constant_high [revision_pin_net [eco_inst $name] RESET_B]]} {
    error "revision 3: the clear of $name is not held high"
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set used [dict get $ties $bit [expr {$value ? "high" : "low"}]]
  set other [dict get $ties $bit [expr {$value ? "low" : "high"}]]
  if {[eco_loads $used [expr {$value ? "L_HI" : "L_LO"}]] == 0 || [eco_loads $other [expr {$value ? "L_LO" : "L_HI"}]] != 0} {
    error "revision 3: ID bit $bit does not read $value alone"
  }
}
eco_note "checked: the stages sample the clear, [expr {[llength $held] + 2}] clears are high, ID reads $revision"
