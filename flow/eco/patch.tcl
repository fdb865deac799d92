# Functional patch on a routed database

# Find the net behind a reference of the patch: {port NAME}, {pin INST PIN}
# or {net NAME}
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$port getNet]
    }
    pin {
      set net [[[patch_inst $name] findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $name]
    }
    default {
      error "eco: bad reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  return $net
}

# The database keeps the brackets of flattened names escaped, as in
# u_lane\[0\].count, so new names are written the same way
proc database_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc patch_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc patch_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Apply the patch written from the cone extraction. Returns a dict of the
# new cells, the new registers with their clock sources, the pins moved to
# new logic and the nets that lost them.
proc apply_patch {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file

  set cells {}
  set flops {}
  set moved {}
  set old_nets {}
  foreach words $lines {
    switch [lindex $words 0] {
      net {
        set net [odb::dbNet_create $block [lindex $words 1]]
        if {$net eq "NULL"} {
          error "eco: net [lindex $words 1] exists already"
        }
        $net setSigType SIGNAL
      }
      cell {
        lassign $words - name master
        set inst [odb::dbInst_create $block [patch_master $master] $name]
        if {$inst eq "NULL"} {
          error "eco: instance $name exists already"
        }
        lappend cells $inst
      }
      flop {
        lassign $words - name master source
        set inst [odb::dbInst_create $block [patch_master $master] [database_name $name]]
        if {$inst eq "NULL"} {
          error "eco: register $name exists already"
        }
        lappend cells $inst
        lappend flops [list $inst $source]
      }
      drive -
      connect {
        lassign $words - name pin reference
        set iterm [[patch_inst $name] findITerm $pin]
        if {[lindex $words 0] eq "drive"} {
          $iterm connect [patch_net [list net $reference]]
        } else {
          $iterm connect [patch_net $reference]
        }
      }
      endpoint {
        lassign $words - name pin reference
        set iterm [[patch_inst $name] findITerm $pin]
        set old [$iterm getNet]
        set net [patch_net $reference]
        $iterm disconnect
        $iterm connect $net
        lappend old_nets [$old getName]
        lappend moved [list $iterm [$old getName] [$net getName]]
      }
      port {
        lassign $words - name reference
        set port [$block findBTerm $name]
        set old [$port getNet]
        $port disconnect
        $port connect [patch_net $reference]
        lappend old_nets [$old getName]
      }
      default {
        error "eco: cannot read patch line: $words"
      }
    }
  }
  puts "eco: [llength $cells] cells added, [llength $flops] of them registers, [llength $moved] pins moved to new logic"
  return [dict create cells $cells flops $flops moved $moved old_nets $old_nets]
}

# Remove the logic left without loads behind the moved pins, and return the
# names of the cells removed
proc sweep_dead_logic {net_names} {
  set block [ord::get_db_block]
  set removed {}
  set queue $net_names
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]] || [$driver isDoNotTouch]} {
      continue
    }

    # A cell with two outputs, as a full adder, stays while either is read
    set read 0
    foreach iterm [$driver getITerms] {
      set output [$iterm getNet]
      if {![$iterm isOutputSignal] || $output eq "NULL" || $output eq $net} {
        continue
      }
      if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue [$input getName]
      }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
  }
  puts "eco: [llength $removed] cells left without loads removed"
  return $removed
}

# Pick the soft placement blockage nearest to the moved pins
proc nearest_room {moved} {
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    set inst [[lindex $entry 0] getInst]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moved]
  set center_x [expr {$sum_x / max($count, 1)}]
  set center_y [expr {$sum_y / max($count, 1)}]
  set best ""
  set best_distance inf
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set distance [expr {abs([$box xCenter] - $center_x) + abs([$box yCenter] - $center_y)}]
    if {$distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: the database has no soft placement blockage to hold the new cells"
  }
  set room [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
  puts [format "eco: room at (%.3f, %.3f) to (%.3f, %.3f), %.1f um from the moved pins" \
    {*}[lmap value $room { ord::dbu_to_microns $value }] [ord::dbu_to_microns $best_distance]]
  return $room
}

# Start each new cell at the middle of the cells it connects, and repeat so
# that chains of new cells spread along their way, then let the legalizer
# move the new cells alone. A cell whose connections lie
# within reach of the room is held inside it. One whose logic stands far
# from the room stays beside that logic, since the wire across would cost
# more than the room saves.
#
# A middle that falls on one of the instances in keep_off (hardened blocks
# that the cells' wires cross) moves to that block's nearest edge on the
# side of the cell's drivers. The legalizer would otherwise take the cell
# to whatever row is free, up to half the block away on either side, and a
# path whose ends lie on two sides of the block then crosses it twice. At
# the drivers' edge the path crosses it once, with the whole logic before
# the crossing.
#
# With at_registers set, a new cell that drives a register's data input
# starts beside that register wherever its other logic stands, and the
# room holds it only if the register lies within reach. At the top, the
# registers that the energy change widens (u_fit.b3, u_fit.energy_value)
# stand about 90 um from the room. Their enable muxes, held in the room,
# drew the energy add's cells after them and made it run to the room and
# back (-21 ps after repair on the seven-row top). Beside the register, the
# mux's last wire is short, as the base's own muxes of those registers are.
proc place_new_cells {cells room reach {keep_off {}} {legalize 1} {at_registers 0}} {
  lassign $room x_low y_low x_high y_high
  set reach [ord::microns_to_dbu $reach]
  set blocks {}
  foreach name $keep_off {
    set box [[patch_inst $name] getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
    $inst setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
    $inst setPlacementStatus PLACED
  }
  set beside [place_beside_siblings $cells $new $blocks]
  set inside 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set inside 0
    set snapped 0
    set at_register 0
    foreach inst $cells {
      if {[dict exists $beside [$inst getName]]} {
        continue
      }
      if {$at_registers} {
        set anchor [register_load_middle $inst]
        if {$anchor ne ""} {
          incr at_register
          lassign $anchor x y
          set room_x [expr {min(max($x, $x_low), $x_high - [[$inst getMaster] getWidth])}]
          set room_y [expr {min(max($y, $y_low), $y_high - [[$inst getMaster] getHeight])}]
          if {abs($x - $room_x) + abs($y - $room_y) <= $reach} {
            set x $room_x
            set y $room_y
            incr inside
          }
          $inst setLocation $x $y
          continue
        }
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($pass == 0 && [dict exists $new [$neighbour getName]])} {
            continue
          }
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      if {[llength $blocks]} {
        set point [off_blocks $inst $x $y $blocks]
        if {$point ne ""} {
          lassign $point x y
          incr snapped
        }
      }
      set room_x [expr {min(max($x, $x_low), $x_high - [[$inst getMaster] getWidth])}]
      set room_y [expr {min(max($y, $y_low), $y_high - [[$inst getMaster] getHeight])}]
      if {abs($x - $room_x) + abs($y - $room_y) <= $reach} {
        set x $room_x
        set y $room_y
        incr inside
      }
      $inst setLocation $x $y
    }
  }
  puts "eco: $inside of [llength $cells] new cells start in the room, the rest beside their logic"
  if {$at_registers} {
    puts "eco: $at_register new cells start beside the register whose data input they drive"
  }
  if {[llength $blocks]} {
    puts "eco: $snapped new cells moved off [join $keep_off {, }] to their drivers' side in the last pass"
  }
  if {$legalize} {
    legalize_only $cells
  }
}

# A new register that widens an existing one (u_fit.b3[15] beside
# u_fit.b3[0] to [11]) starts at the middle of that register's other bits,
# which stand where the placer put the logic that they share. When a
# hardened block stands between those bits and the existing logic that
# feeds the register's data input, it starts beside that logic instead, so
# that the new logic before it, which has no cycle to spare, stays on one
# side of the block, and the wire across the block moves to its output.
# Returns the names of the registers so placed; the others start as any new
# cell.
proc bit_key {name} {
  if {[regexp {^(.*)\\\[[0-9]+\\\](.*)$} $name -> head tail]} {
    return "$head\[*\]$tail"
  }
  return ""
}

proc place_beside_siblings {cells new blocks} {
  set wanted {}
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      set key [bit_key [$inst getName]]
      if {$key ne ""} {
        dict set wanted $key {}
      }
    }
  }
  set sites {}
  if {[dict size $wanted]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $new $name] || ![string match {*\\\[*} $name]} {
        continue
      }
      set key [bit_key $name]
      if {[dict exists $wanted $key] && [[$inst getMaster] isSequential]} {
        dict lappend sites $key [$inst getLocation]
      }
    }
  }
  set placed {}
  set across 0
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set key [bit_key [$inst getName]]
    if {$key eq "" || ![dict exists $sites $key]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set locations [dict get $sites $key]
    foreach location $locations {
      lassign $location x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $locations]}]
    set y [expr {$sum_y / [llength $locations]}]
    set data [data_middle $inst $new]
    if {$data ne "" && [crosses_blocks [list $x $y] $data $blocks]} {
      lassign $data x y
      set point [off_blocks $inst $x $y $blocks]
      if {$point ne ""} {
        lassign $point x y
      }
      incr across
    }
    $inst setLocation $x $y
    dict set placed [$inst getName] 1
  }
  puts "eco: [dict size $placed] new registers start beside the other bits of the register they widen,\
    $across of them beside their data logic across a block instead"
  return $placed
}

# The middle of the existing cells that feed a register's data, found
# backwards through new logic, and "" without any. New registers end the
# search.
proc data_middle {flop new} {
  set sum_x 0
  set sum_y 0
  set count 0
  set seen [dict create [$flop getName] 1]
  set queue [list $flop]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [$other getInst]
        set name [$driver getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {![dict exists $new $name]} {
          lassign [$driver getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        } elseif {![[$driver getMaster] isSequential]} {
          lappend queue $driver
        }
      }
    }
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Whether the straight line between two points runs over one of the blocks
proc crosses_blocks {from to blocks} {
  lassign $from x0 y0
  lassign $to x1 y1
  for {set step 0} {$step <= 64} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
    foreach box $blocks {
      lassign $box b_x_low b_y_low b_x_high b_y_high
      if {$x > $b_x_low && $x < $b_x_high && $y > $b_y_low && $y < $b_y_high} {
        return 1
      }
    }
  }
  return 0
}

# The middle of the cells that drive a cell's inputs, or "" without any
proc driver_middle {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The middle of the registers whose data input the cell drives directly, or
# "" without any
proc register_load_middle {inst} {
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load ne $inst && [[$other getMTerm] getName] eq "D" && [[$load getMaster] isSequential]} {
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# If (x, y) lies on one of the blocks, return the point just outside that
# block's edge nearest to the cell's drivers; else "". A cell that drives a
# register's data input goes to that register's side instead. Its drivers
# may lie on both sides of the block, as where the energy register's enable
# mux takes the enable from an inverter in the spine and the new value from
# the corner region, and their middle then falls near the block's middle
# line, so that the side flips from one base layout to the next. On the
# far side from its register, every path from the register's side crosses
# the block twice (seen on the seven-row top: -1,411 ps routed, where the
# six-row top, whose muxes fell on the register's side, gave -302 ps). On
# the register's side, no path through the cell crosses the block twice.
proc off_blocks {inst x y blocks} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach box $blocks {
    lassign $box b_x_low b_y_low b_x_high b_y_high
    if {$x + $width <= $b_x_low || $x >= $b_x_high || $y + $height <= $b_y_low || $y >= $b_y_high} {
      continue
    }
    set toward [register_load_middle $inst]
    if {$toward eq ""} {
      set toward [driver_middle $inst]
    }
    if {$toward eq ""} {
      set toward [list $x $y]
    }
    lassign $toward t_x t_y
    set best ""
    set best_distance inf
    foreach candidate [list \
        [list [expr {$b_x_low - $width}] $y] [list $b_x_high $y] \
        [list $x [expr {$b_y_low - $height}]] [list $x $b_y_high]] {
      lassign $candidate c_x c_y
      set distance [expr {abs($c_x - $t_x) + abs($c_y - $t_y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    return $best
  }
  return ""
}

# Legalize the given cells with every other placed cell locked
proc legalize_only {cells} {
  set movable {}
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Leaf nets of the tree below a clock source: {port NAME} or {gate NAME}
proc clock_leaves {source} {
  set block [ord::get_db_block]
  lassign $source kind name
  if {$kind eq "port"} {
    set root [[$block findBTerm $name] getNet]
  } else {
    set root [[[patch_inst $name] findITerm GCLK] getNet]
  }
  return [leaf_nets $root]
}

# Hang a new register on the leaf net of its clock source whose registers
# lie nearest, and return that net
proc hang_on_leaf {flop leaves} {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance inf
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set span [distance $inst $x $y]
      if {$span < $best_distance} {
        set best $net
        set best_distance $span
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  puts [format "eco: %s clocked from leaf %s, next register %.1f um away" [$flop getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  return [$best getName]
}

# Follow a net back through buffers and inverters to the cell that drives it
proc chain_driver {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Insert a new register into the chain ahead of the nearest register of its
# clock domain whose scan input comes from another register. Like every
# scan flop of the kit, it passes QN on, so the chain's polarity turns once
# more, as it does at each member.
proc stitch_flop {flop leaves used} {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $flop || [lsearch -exact $used [$inst getName]] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set span [distance $inst $x $y]
      if {$span >= $best_distance} {
        continue
      }
      set previous [chain_driver [[$inst findITerm SI] getNet]]
      if {$previous eq "NULL" || ![string match SDFH* [[$previous getMaster] getName]]} {
        continue
      }
      set best $inst
      set best_distance $span
    }
  }
  if {$best eq ""} {
    error "eco: no chain member in the clock domain of [$flop getName] to stitch it in front of"
  }
  set scan_in [$best findITerm SI]
  set chain_net [$scan_in getNet]
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] stitched between [[chain_driver $chain_net] getName] and [$best getName]"
  return [list [$best getName] [$chain_net getName]]
}

# Drop the wires of the given nets so that the router takes them anew, and
# return the names of those that still exist
proc drop_wires {net_names} {
  set block [ord::get_db_block]
  set names {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $names $name]} {
      continue
    }
    dict set names $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $names]
}

# Names of the nets on the pins of the given cells
proc cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Worst setup and hold slack on the pins of the given cells
proc cell_slacks {cells} {
  set setup inf
  set hold inf
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  return [list $setup $hold]
}

# Worst setup and hold slack at each corner
proc corner_slacks {} {
  set slacks {}
  foreach corner $::corners {
    set options [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    dict set slacks $corner [list [worst_slack -max {*}$options] [worst_slack -min {*}$options]]
  }
  return $slacks
}

# Cells within the given number of nets of the given ones. Registers,
# macros and the clock tree stay out.
proc neighbourhood {cells depth} {
  set area {}
  foreach inst $cells {
    dict set area [$inst getName] $inst
  }
  set front $cells
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set master [$neighbour getMaster]
          if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|TAP|FILLER)} [$master getName]]
              || [dict exists $area [$neighbour getName]]} {
            continue
          }
          dict set area [$neighbour getName] $neighbour
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return [dict values $area]
}

# Let repair touch the given cells and their nets alone, and return the
# cells and nets it must leave, so that they can be freed again
proc hold_outside {cells} {
  set inside {}
  set nets {}
  foreach inst $cells {
    dict set inside [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $inside [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Cells that repair added or resized since a snapshot of the masters
proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc master_snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Route in detail. A pin without access (DRT-1231) can stop the router on
# nets that the change did not touch. The nets around the new cells then
# lose their wires and the route runs once more.
proc route_in_detail {top_layer report cells} {
  set options [list -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report -droute_end_iter 64]
  if {![catch {detailed_route {*}$options} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: a pin without access stopped the route, the nets around the new cells are routed again"
  global_route -start_incremental
  drop_wires [cell_nets [neighbourhood $cells 1]]
  global_route -end_incremental
  detailed_route {*}$options
}

# Hand each new cell's connections to a free spare of its type and remove
# the cell. The cell nearest to a free spare goes first, so that cells
# with a spare close by keep it. Returns a dict from each new cell to its
# spare. A spare is free while no output of it is connected.
proc take_spares {cells} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  set taken {}
  set left $cells
  set farthest 0
  while {[llength $left]} {
    set best ""
    set best_distance inf
    foreach inst $left {
      set master [[$inst getMaster] getName]
      if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "eco: no free spare $master left for [$inst getName]"
      }
      lassign [$inst getLocation] x y
      foreach spare [dict get $free $master] {
        set span [distance $spare $x $y]
        if {$span < $best_distance} {
          set best [list $inst $spare]
          set best_distance $span
        }
      }
    }
    lassign $best inst spare
    set farthest [expr {max($farthest, $best_distance)}]
    dict set free [[$inst getMaster] getName] [lsearch -all -inline -not -exact [dict get $free [[$inst getMaster] getName]] $spare]
    set left [lsearch -all -inline -not -exact $left $inst]

    # Free the spare's inputs from the tie, then move each connection. The
    # spare and its tie net are kept from optimization, which also bars
    # these edits, so the mark comes off for them and goes back after.
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    set tie_net [[ord::get_db_block] findNet "[regsub {_[0-9]+$} [$spare getName] {}]_low"]
    $tie_net setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$spare findITerm $pin] connect $net
    }
    $spare setDoNotTouch $kept
    $tie_net setDoNotTouch 1
    dict set taken $inst $spare
    odb::dbInst_destroy $inst
  }

  # Tie again the inputs that the change leaves open, as the scan pins of a
  # flop before it joins a chain
  foreach {inst spare} $taken {
    set tie [[ord::get_db_block] findNet "[regsub {_[0-9]+$} [$spare getName] {}]_low"]
    set kept [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![regexp {^(CLK|SI|SE)$} [[$iterm getMTerm] getName]]} {
        $iterm connect $tie
      }
    }
    $spare setDoNotTouch $kept
    $tie setDoNotTouch 1
  }
  puts [format "eco: %d spares taken, the farthest %.1f um from where its cell would stand" \
    [dict size $taken] [ord::dbu_to_microns $farthest]]
  return $taken
}

# Put a pair of strong spare buffers on each net of the given cells whose
# loads lie farther than reach (um) from its driver: one beside the driver
# and one beside the loads, so that the long wire between them is driven
# hard. Returns the buffers taken.
proc buffer_long_nets {cells master reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master
        && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend free $inst
    }
  }
  set taken {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] driver_x driver_y
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads $other
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {![llength $loads]} {
        continue
      }
      set load_x [expr {$sum_x / [llength $loads]}]
      set load_y [expr {$sum_y / [llength $loads]}]
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $reach} {
        continue
      }
      if {[llength $free] < 2} {
        error "eco: too few free $master spares for the long net [$net getName]"
      }
      set pair {}
      foreach {x y} [list $driver_x $driver_y $load_x $load_y] {
        set best [lindex $free 0]
        foreach spare $free {
          if {[distance $spare $x $y] < [distance $best $x $y]} {
            set best $spare
          }
        }
        lappend pair $best
        set free [lsearch -all -inline -not -exact $free $best]
      }
      lassign $pair near far
      set middle [odb::dbNet_create $block "[$net getName]_long"]
      set end [odb::dbNet_create $block "[$net getName]_far"]
      foreach spare $pair {
        $spare setDoNotTouch 0
        set tie_net [[$spare findITerm A] getNet]
        $tie_net setDoNotTouch 0
        [$spare findITerm A] disconnect
        $tie_net setDoNotTouch 1
      }
      set owner [$iterm getInst]
      set kept [$owner isDoNotTouch]
      $owner setDoNotTouch 0
      [$near findITerm A] connect $net
      $owner setDoNotTouch $kept
      [$near findITerm Y] connect $middle
      [$far findITerm A] connect $middle
      [$far findITerm Y] connect $end
      foreach load $loads {
        set owner [$load getInst]
        set kept [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        $load disconnect
        $load connect $end
        $owner setDoNotTouch $kept
      }
      foreach spare $pair {
        $spare setDoNotTouch 1
      }
      lappend taken $near $far
      puts [format "eco: %s buffered by %s and %s over %.1f um" [$net getName] [$near getName] [$far getName] \
        [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]]
    }
  }
  return $taken
}
