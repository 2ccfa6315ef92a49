# Scan insertion by database edits: flop swap and chains by location

set ::scan_master sg13g2_sdfrbpq_1
set ::scan_plain_flops {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set ::scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no cell $name"
  }
  return $master
}

proc scan_net {name} {
  set net [[scan_block] findNet $name]
  if {$net eq "NULL"} {
    error "scan: no net $name"
  }
  return $net
}

# The clock unit's registers, and any other register that no test clock mux
# clocks, stay plain and out of the chains
proc scan_excluded {inst} {
  expr {[string match u_clocks.* [$inst getName]] || [scan_domain $inst] ni {u_tmux_core u_tmux_fab}}
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Swap every plain flop outside the clock unit for the scan flop
proc scan_swap_flops {} {
  set block [scan_block]
  set scan [scan_master $::scan_master]
  set enable [scan_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_plain_flops || [scan_excluded $inst]} continue
    set name [$inst getName]
    set nets {}
    foreach term {CLK D RESET_B Q} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  }

  # Scan cells from synthesis and every clock gate with a test enable get
  # scan_en, because synthesis ties the test enable of the gates it infers
  set rewired 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" || ($master in $::scan_flops && ![scan_excluded $inst])} {
      set term [$inst findITerm SCE]
      if {[$term getNet] ne $enable} {
        $term disconnect
        $term connect $enable
        incr rewired
      }
    }
  }
  puts "scan: $rewired test enables moved to scan_en"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::scan_plain_flops && ![string match u_clocks.* [$inst getName]]} {
      puts "scan: [$inst getName] stays plain, clocked from [scan_domain $inst]"
    }
  }
  puts "scan: $swapped flops swapped to $::scan_master"
}

# Clock domain of a flop: the test clock mux that its clock comes from
proc scan_domain {inst} {
  set term [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [lindex [lmap port [$net getBTerms] {$port getName}] 0]
    }
    set source [$driver getInst]
    if {[string match u_clocks.* [$source getName]]} {
      return [lindex [split [$source getName] .] 1]
    }
    set term ""
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set term $pin
      }
    }
    if {$term eq ""} {
      return [$source getName]
    }
  }
  return none
}

proc scan_domain_rank {domain} {
  expr {$domain eq "u_tmux_fab" ? 0 : 1}
}

# Bands of this height are walked in turn, west to east and back
set ::scan_band 50.0

proc scan_serpentine_key {x y} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band [expr {int($y / ($::scan_band * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  list $band $along
}

proc scan_collect {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_flops || [scan_excluded $inst]} continue
    lassign [scan_centre $inst] x y
    set domain [scan_domain $inst]
    lassign [scan_serpentine_key $x $y] band along
    lappend flops [list [scan_domain_rank $domain] $band $along [$inst getName] $domain]
  }
  lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $flops]]
}

# Synchronizer stages stay together: the second stage follows the first, so a
# first stage never feeds a flop of another synchronizer or a chain's end
proc scan_keep_stages {order} {
  set position {}
  foreach entry $order {
    dict set position [lindex $entry 3] $entry
  }
  set placed {}
  set result {}
  foreach entry $order {
    set name [lindex $entry 3]
    if {[dict exists $placed $name]} continue
    lappend result $entry
    dict set placed $name 1
    if {[scan_first_stage $name]} {
      set second [string map {.stage1 .stage2} $name]
      if {[dict exists $position $second] && ![dict exists $placed $second]} {
        lappend result [dict get $position $second]
        dict set placed $second 1
      }
    }
  }
  return $result
}

# First stage of an ifp_sync synchronizer, such as u_sync.stage1[3]
proc scan_first_stage {name} {
  regexp {\.stage1(\[|\$)} $name
}

# Lockup latch between the fabric and core parts of a chain. It is open while
# the launching clock is low, so the core flop gets half a cycle of hold.
proc scan_lockup {block from to name} {
  set latch [odb::dbInst_create $block [scan_master sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [scan_master sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from findITerm Q] getNet]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [scan_centre $from] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $out
}

# Drop the cells that drove a scan output before stitching
proc scan_free_output {net} {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    $pin disconnect
    foreach input [$driver getITerms] {
      set source [$input getNet]
      $input disconnect
      if {$source ne "NULL" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
        set tie [[lindex [$source getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $source
      }
    }
    odb::dbInst_destroy $driver
  }
}

# Cut a list of flops into count pieces of about equal length. A cut is moved
# off a first stage, so that no piece ends on one, and a first stage at the
# very end changes places with the nearest flop before it that is no first
# stage.
proc scan_split {order count} {
  set total [llength $order]
  if {[scan_first_stage [lindex $order end 3]]} {
    set index [expr {$total - 2}]
    while {$index >= 0 && [scan_first_stage [lindex $order $index 3]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: only synchronizer first stages to chain"
    }
    set entry [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $entry
  }

  set cuts {0}
  for {set piece 1} {$piece < $count} {incr piece} {
    set cut [expr {($total * $piece) / $count}]
    while {[scan_first_stage [lindex $order $cut-1 3]]} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts $total

  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    lappend pieces [lrange $order [lindex $cuts $piece] [lindex $cuts $piece+1]-1]
  }
  return $pieces
}

# Every chain takes one share of the clk_fab flops and then one share of the
# clk_core flops, so each chain has one lockup latch and ends on a clk_core
# flop, against which the scan outputs are timed outside test.
proc scan_stitch {count} {
  set block [scan_block]
  set order [scan_keep_stages [scan_collect]]
  set total [llength $order]
  if {$total < 2 * $count} {
    error "scan: $total flops for $count chains"
  }
  set fabric {}
  set core {}
  foreach entry $order {
    if {[lindex $entry 0] == 0} {
      lappend fabric $entry
    } else {
      lappend core $entry
    }
  }
  set fabric_pieces [scan_split $fabric $count]
  set core_pieces [scan_split $core $count]

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [concat [lindex $fabric_pieces $chain] [lindex $core_pieces $chain]]
    if {[scan_first_stage [lindex $members end 3]]} {
      error "scan: chain $chain ends on a synchronizer's first stage"
    }
    set previous [scan_net "scan_in\[$chain\]"]
    set last ""
    set lockups 0
    foreach entry $members {
      set flop [$block findInst [lindex $entry 3]]
      if {$last ne "" && [scan_domain $last] ne [scan_domain $flop]} {
        set previous [scan_lockup $block $last $flop "scan_lockup_$chain\_$lockups"]
        incr lockups
      }
      set input [$flop findITerm SCD]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [[$flop findITerm Q] getNet]
      set last $flop
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    scan_free_output $old
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $port connect $previous
    lappend lengths [llength $members]
  }
  puts "scan: $total flops in $count chains of [join $lengths {, }]"
}

# Enable tree by location, at most eight loads a net
