# Spare-cell modules, placed after global placement
#
# Each module holds cells enough to build a small change with a register
# (the specification's plan, section on spare cells): two each of NAND2,
# NOR2, INV and BUF, one each of MUX2, XOR2, AOI21 and OAI21, a resettable
# scan flop, three TIELO cells and a TIEHI cell. Every input is tied, at
# most seven pins on each tie cell, so that every tie net keeps one load in
# hand under the kit's fanout limit of 8 and a change can take a constant
# from it: the flop's D, SCD and SCE and the first 18 logic inputs to the
# TIELO cells, the flop's RESET_B and the last five logic inputs to the
# TIEHI cell. Outputs are free. The flop's clock joins
# the clock net of the nearest functional flop, so that the tree builder
# balances it as a sink of its region and a change can use it without a
# new clock wire. Every spare cell but the flop is dont_touch, which keeps
# it from repair and removal; the flop is left free, because the tree
# builder cannot connect a dont_touch sink.
#
# flow/spare_sites.py chooses the sites from the placed cells. Instances are
# named spare_K_KIND_J and the tie nets spare_K_tie_low_J and
# spare_K_tie_high, K the module's number.

set ::spare_kinds {
  flop_0  sg13g2_sdfrbpq_1 {D SCD SCE} Q
  nand2_0 sg13g2_nand2_1 {A B}     Y
  nand2_1 sg13g2_nand2_1 {A B}     Y
  nor2_0  sg13g2_nor2_1  {A B}     Y
  nor2_1  sg13g2_nor2_1  {A B}     Y
  inv_0   sg13g2_inv_1   {A}       Y
  inv_1   sg13g2_inv_1   {A}       Y
  buf_0   sg13g2_buf_1   {A}       X
  buf_1   sg13g2_buf_1   {A}       X
  mux2_0  sg13g2_mux2_1  {A0 A1 S} X
  xor2_0  sg13g2_xor2_1  {A B}     X
  aoi21_0 sg13g2_a21oi_1 {A1 A2 B1} Y
  oai21_0 sg13g2_o21ai_1 {A1 A2 B1} Y
}
set ::spare_tie_loads 7

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries"
  }
  return $master
}

proc spare_um {dbu value} {
  return [expr {$value / double($dbu)}]
}

proc spares_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set placed $::env(RESULTS_DIR)/spare_placed.txt
  set sites $::env(RESULTS_DIR)/spare_sites.txt

  # Cells, flops and macros for the site choice
  set out [open $placed w]
  puts $out [format "core %.3f %.3f %.3f %.3f" [spare_um $dbu [$core xMin]] [spare_um $dbu [$core yMin]] \
    [spare_um $dbu [$core xMax]] [spare_um $dbu [$core yMax]]]
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [spare_um $dbu [$box xMin]] \
        [spare_um $dbu [$box yMin]] [spare_um $dbu [$box xMax]] [spare_um $dbu [$box yMax]]]
      continue
    }
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    set x [spare_um $dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um $dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $out [format "cell %s %.3f %.3f" [$inst getName] $x $y]
    set clock [$inst findITerm CLK]
    if {[string match sg13g2_*dfrbp* [$master getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
      puts $out [format "flop %s %.3f %.3f %s" [$inst getName] $x $y [[$clock getNet] getName]]
      incr flops
    }
  }

  # Placement regions, where the level asks for it, so that no module is
  # put on a read strip, from which legalization would carry it away
  if {[info exists ::env(IFP_SPARE_REGIONS)]} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        puts $out [format "region %s %.3f %.3f %.3f %.3f" [$region getName] [spare_um $dbu [$box xMin]] \
          [spare_um $dbu [$box yMin]] [spare_um $dbu [$box xMax]] [spare_um $dbu [$box yMax]]]
      }
    }
  }

  # Port pins as cells, where the level asks for it, so that the port
  # buffers added after this step are covered too
  if {[info exists ::env(IFP_SPARE_PORTS)]} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
      puts $out [format "cell pin_%s %.3f %.3f" [$bterm getName] [spare_um $dbu $x] [spare_um $dbu $y]]
    }
  }
  close $out
  if {$flops == 0} {
    error "spares: no clocked flop found"
  }
  exec python3 $::env(FLOW_DIR)/spare_sites.py $placed $sites >@ stdout

  # The modules
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set modules 0
  set cells 0
  set in [open $sites r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 5 || [lindex $line 0] ne "module"} {
      close $in
      error "spares: unread line in $sites: $line"
    }
    lassign $line - k x y clock
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
      close $in
      error "spares: no clock net $clock"
    }
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    set x0 [expr {min(max($x0, [$core xMin]), [$core xMax] - 40 * $dbu)}]
    set y0 [expr {min(max($y0, [$core yMin]), [$core yMax] - 2 * $row_height)}]

    # tie cells first: three TIELO, then the TIEHI, which also takes RESET_B
    set ties {}
    foreach j {0 1 2} {
      set tie [odb::dbInst_create $block [spare_master sg13g2_tielo] "spare_${k}_tielo_$j"]
      set net [odb::dbNet_create $block "spare_${k}_tie_low_$j"]
      [$tie findITerm L_LO] connect $net
      lappend ties [list $tie $net 0]
    }
    set high [odb::dbInst_create $block [spare_master sg13g2_tiehi] "spare_${k}_tiehi_0"]
    set high_net [odb::dbNet_create $block "spare_${k}_tie_high"]
    [$high findITerm L_HI] connect $high_net
    lappend ties [list $high $high_net 1]
    set members [lmap tie $ties {lindex $tie 0}]

    set tie_index 0
    foreach {kind cell inputs output} $::spare_kinds {
      set inst [odb::dbInst_create $block [spare_master $cell] "spare_${k}_$kind"]
      foreach pin $inputs {
        while {[lindex $ties $tie_index 2] >= $::spare_tie_loads} {
          incr tie_index
          if {$tie_index >= [llength $ties]} {
            error "spares: the tie cells of module $k have no load in hand"
          }
        }
        set tie [lindex $ties $tie_index]
        [$inst findITerm $pin] connect [lindex $tie 1]
        lset ties $tie_index 2 [expr {[lindex $tie 2] + 1}]
      }
      if {$cell eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm RESET_B] connect $high_net
        [$inst findITerm CLK] connect $clock_net
      }
      lappend members $inst
    }

    foreach tie $ties {
      [lindex $tie 1] setSigType SIGNAL
      [lindex $tie 1] setDoNotTouch 1
    }

    # two rows from the site's corner, then legalization places them
    set width 0
    set row 0
    foreach inst $members {
      set w [[$inst getMaster] getWidth]
      if {$row == 0 && $width + $w > 32 * $dbu} {
        set row 1
        set width 0
      }
      $inst setLocation [expr {$x0 + $width}] [expr {$y0 + $row * $row_height}]
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
      }
      set width [expr {$width + $w}]
      incr cells
    }
    incr modules
  }
  close $in
  if {$modules == 0} {
    error "spares: no module placed"
  }
  puts "spares: $modules modules of [expr {$cells / $modules}] cells, $cells cells in all"
}
