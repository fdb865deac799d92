# Spare cells

# Types and counts of a general cluster
set ::spare_general {
  SDFHx1_ASAP7_75t_R 3
  INVx2_ASAP7_75t_L 2
  INVx4_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
}
set ::spare_tie TIELOx1_ASAP7_75t_R

# The cluster beside the bank arbiter holds the arbitration change mapped
# onto spare types, with half as many again of each type, since the mapping
# follows the base layout's timing and shifts between types from one base
# to the next
set ::spare_arbiter {
  SDFHx1_ASAP7_75t_L 2
  AO332x1_ASAP7_75t_L 48
  AO32x1_ASAP7_75t_L 12
  AO21x1_ASAP7_75t_L 14
  AND2x2_ASAP7_75t_L 12
  AND3x1_ASAP7_75t_L 5
  OR2x2_ASAP7_75t_L 9
  OR3x1_ASAP7_75t_L 8
  NAND2x1_ASAP7_75t_L 9
  NOR2x1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 8
  OAI21x1_ASAP7_75t_L 9
  AOI22x1_ASAP7_75t_L 2
  OA332x1_ASAP7_75t_L 3
  INVx1_ASAP7_75t_L 32
  INVx2_ASAP7_75t_L 4
}

# Clusters beside each register that the energy change widens: name,
# register, and its share of the change mapped onto spare types with half
# as many again of each type. The fitting network's energy crosses u_part3
# to the register block, so strong buffers stand at both ends.
set ::spare_row {SDFHx1_ASAP7_75t_R 5 AO32x1_ASAP7_75t_L 5 INVx1_ASAP7_75t_L 5}
set ::spare_energy_change [list \
  atom {^u_regs\.energy_atom\[} {
    SDFHx1_ASAP7_75t_R 2 AO21x1_ASAP7_75t_L 27 OAI21x1_ASAP7_75t_L 17 INVx1_ASAP7_75t_L 23 OR2x2_ASAP7_75t_L 10
    OR3x1_ASAP7_75t_L 8 AO32x1_ASAP7_75t_L 17 AND2x2_ASAP7_75t_L 5 AND3x1_ASAP7_75t_L 8 INVx2_ASAP7_75t_L 5
    NAND2x1_ASAP7_75t_L 5 NOR2x1_ASAP7_75t_L 5 OA332x1_ASAP7_75t_L 8 AO22x1_ASAP7_75t_L 2 AO332x1_ASAP7_75t_L 2
    INVx4_ASAP7_75t_L 2
  } \
  arrival {^u_regs\.energy_arrival\[} {
    SDFHx1_ASAP7_75t_R 8 AO32x1_ASAP7_75t_L 8 INVx1_ASAP7_75t_L 3 BUFx12f_ASAP7_75t_L 6
  } \
  energy {^u_fit\.energy_value\[} {
    SDFHx1_ASAP7_75t_R 8 INVx1_ASAP7_75t_L 20 AO21x1_ASAP7_75t_L 5 AO22x1_ASAP7_75t_L 5 AO32x1_ASAP7_75t_L 5
    OR2x2_ASAP7_75t_L 5 AND2x2_ASAP7_75t_L 6 OAI21x1_ASAP7_75t_L 9 AO332x1_ASAP7_75t_L 2 MAJx2_ASAP7_75t_L 3
    XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 5 AOI21x1_ASAP7_75t_L 8 AOI22x1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 8
    NOR2x1_ASAP7_75t_L 2 AND3x1_ASAP7_75t_L 2 OR3x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 5 BUFx12f_ASAP7_75t_L 6
  } \
  pick {^u_fit\.pick_energy\[} {
    SDFHx1_ASAP7_75t_R 5 AO32x1_ASAP7_75t_L 4 OA332x1_ASAP7_75t_L 9 OAI21x1_ASAP7_75t_L 4 OR2x2_ASAP7_75t_L 4
    INVx1_ASAP7_75t_L 5
  } \
  b3 {^u_fit\.b3\[} {SDFHx1_ASAP7_75t_R 6 AO32x1_ASAP7_75t_L 6 INVx1_ASAP7_75t_L 3} \
  row0 {^u_fit\.g_row\[0\]\.u_row\.energy_value\[} $::spare_row \
  row1 {^u_fit\.g_row\[1\]\.u_row\.energy_value\[} $::spare_row \
  row2 {^u_fit\.g_row\[2\]\.u_row\.energy_value\[} $::spare_row \
  row3 {^u_fit\.g_row\[3\]\.u_row\.energy_value\[} $::spare_row]

# Cluster centres on a grid over each region {x0 y0 x1 y1 ?pitch_x pitch_y?}
# (um), one per pitch in each direction (the region's own pitches where it
# gives them). A centre that falls on a macro or a hardened block moves to
# the nearest point just outside it.
proc spare_grid {prefix regions pitch} {
  set obstacles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
  set centres {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1 pitch_x pitch_y
    if {$pitch_x eq ""} {
      set pitch_x $pitch
      set pitch_y $pitch
    }
    set region [list $x0 $y0 $x1 $y1]
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch_x)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch_y)))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        lassign [off_obstacles $x $y $obstacles $region] x y
        lappend centres [list [format "%s%02d" $prefix $index] $x $y]
        incr index
      }
    }
  }
  return $centres
}

proc off_obstacles {x y obstacles region} {
  set clearance 3.0
  lassign $region r_x0 r_y0 r_x1 r_y1
  foreach box $obstacles {
    lassign $box b_x0 b_y0 b_x1 b_y1
    if {$x <= $b_x0 || $x >= $b_x1 || $y <= $b_y0 || $y >= $b_y1} {
      continue
    }
    set best ""
    foreach candidate [list \
        [list [expr {$b_x0 - $clearance}] $y] [list [expr {$b_x1 + $clearance}] $y] \
        [list $x [expr {$b_y0 - $clearance}]] [list $x [expr {$b_y1 + $clearance}]]] {
      lassign $candidate c_x c_y
      if {$c_x < $r_x0 || $c_x > $r_x1 || $c_y < $r_y0 || $c_y > $r_y1} {
        continue
      }
      set span [expr {abs($c_x - $x) + abs($c_y - $y)}]
      if {$best eq "" || $span < [lindex $best 2]} {
        set best [list $c_x $c_y $span]
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return [list $x $y]
}

# Set down one cluster of the given {master count ...} around (x, y) um,
# in a block of rows, with a tie cell that holds every input low. The
# legalizer later moves the cells onto free sites nearby.
proc place_spare_cluster {name x y types} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] "spare_${name}_tie"]
  set low [odb::dbNet_create $block "spare_${name}_low"]
  $low setSigType SIGNAL
  [$tie findITerm L] connect $low

  # Lay the cells out four rows deep, as wide as that needs
  set insts [list $tie]
  set index 0
  foreach {master_name count} $types {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${name}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend insts $inst
      incr index
    }
  }
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 4 + 1}]
  set left [expr {[ord::microns_to_dbu $x] - $row_width / 2}]
  set cursor_x $left
  set cursor_y [expr {[ord::microns_to_dbu $y] - 2 * $row_height}]
  foreach inst $insts {
    if {$cursor_x - $left >= $row_width} {
      set cursor_x $left
      incr cursor_y $row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x [[$inst getMaster] getWidth]
  }

  # Keep optimization off the gates and the tie net. Flops stay free, since
  # the tree builder stops on a flop that is kept.
  $low setDoNotTouch 1
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $insts
}

# Set down every cluster: {name x y types}
proc place_spares {clusters} {
  set count 0
  set by_type {}
  foreach cluster $clusters {
    lassign $cluster name x y types
    foreach inst [place_spare_cluster $name $x $y $types] {
      dict incr by_type [[$inst getMaster] getName]
      incr count
    }
  }
  global_connect
  puts "spares: [llength $clusters] clusters, $count cells"
  dict for {type number} $by_type {
    puts "spares: $number $type"
  }
}

# Fix the spares where the legalizer put them, so that later legalization
# and repair leave the clusters whole
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells fixed in place"
}

# Keep the spare flops from optimization once the tree stands
proc keep_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Middle (um) of the registers whose names, without the database's escapes,
# match a regular expression
proc register_middle {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    error "spares: no register matches $pattern"
  }
  return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}
