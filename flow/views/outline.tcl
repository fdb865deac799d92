# Block abstract with its cut-outs open

# Find the regions that the floorplan obstructs on every routing layer,
# such as the notch that another block fills
proc cut_out_boxes {block} {
  set routing 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      incr routing
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
  set found {}
  dict for {box names} $layers {
    if {[llength [lsort -unique $names]] == $routing} {
      lappend found $box
    }
  }
  return $found
}

# Cut one box out of another, leaving up to four boxes
proc box_minus {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $low $cx0 $high]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $low $x1 $high]
  }
  return $pieces
}

proc boxes_minus {boxes cuts} {
  foreach cut $cuts {
    set next {}
    foreach box $boxes {
      lappend next {*}[box_minus $box $cut]
    }
    set boxes $next
  }
  return $boxes
}

proc inside_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Open a channel from a pin that lies inside the outline to the nearest
# edge, one spacing wider than the pin on either side, so that a wire of
# the next level can reach it past the obstructions
proc pin_channel {outline pin spacing} {
  lassign $pin x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set edges_x [lsort -integer -unique [concat {*}[lmap box $outline { list [lindex $box 0] [lindex $box 2] }]]]
  set edges_y [lsort -integer -unique [concat {*}[lmap box $outline { list [lindex $box 1] [lindex $box 3] }]]]
  set best {}
  foreach edge $edges_x {
    if {$edge >= $x1 && ![inside_boxes $outline [expr {$edge + 1}] $cy]} {
      lappend best [list [expr {$edge - $x1}] [list $x0 [expr {$y0 - $spacing}] $edge [expr {$y1 + $spacing}]]]
      break
    }
  }
  foreach edge [lreverse $edges_x] {
    if {$edge <= $x0 && ![inside_boxes $outline [expr {$edge - 1}] $cy]} {
      lappend best [list [expr {$x0 - $edge}] [list $edge [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]]
      break
    }
  }
  foreach edge $edges_y {
    if {$edge >= $y1 && ![inside_boxes $outline $cx [expr {$edge + 1}]]} {
      lappend best [list [expr {$edge - $y1}] [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $edge]]
      break
    }
  }
  foreach edge [lreverse $edges_y] {
    if {$edge <= $y0 && ![inside_boxes $outline $cx [expr {$edge - 1}]]} {
      lappend best [list [expr {$y0 - $edge}] [list [expr {$x0 - $spacing}] $edge [expr {$x1 + $spacing}] $y1]]
      break
    }
  }
  lassign [lindex [lsort -integer -index 0 $best] 0] distance channel
  if {$distance == 0} {
    return {}
  }
  return $channel
}

proc lef_microns {value} {
  string trimright [string trimright [format %.3f [expr {$value / 1000.0}]] 0] .
}

# Write the abstract, then give its obstructions the outline less the
# cut-outs and the pin channels. The kit's technology has no OVERLAP layer,
# so the size stays the bounding box.
proc write_block_lef {path} {
  set block [ord::get_db_block]

  # Drop the cut-outs' obstructions, which would mark every layer as used
  set cuts [cut_out_boxes $block]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $cuts} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set die [$block getDieArea]
  set outline [boxes_minus [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] $cuts]

  # Collect the pin channels by layer
  set channels {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set channel [pin_channel $outline $pin [$layer getSpacing]]
        if {[llength $channel]} {
          dict lappend channels [$layer getName] $channel
        }
      }
    }
  }

  # Replace the obstructions of the written abstract
  write_abstract_lef -bloat_occupied_layers $path.full
  set file [open $path.full]
  set text [read $file]
  close $file
  file delete $path.full
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "views: the abstract of [$block getName] has no obstructions"
  }
  set obstructions [string range $text {*}$span]
  set lines [list "" "  OBS"]
  foreach {- name} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
    set boxes $outline
    if {[dict exists $channels $name]} {
      set boxes [boxes_minus $outline [dict get $channels $name]]
    }
    lappend lines "    LAYER $name ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
      lappend lines "     RECT  [join [lmap value $box { lef_microns $value }]] ;"
    }
  }
  lappend lines "  END" ""
  set file [open $path w]
  puts -nonewline $file [string replace $text {*}$span [join $lines \n]]
  close $file
  puts "views: [$block getName] abstract with [llength $cuts] cut-outs and [llength [concat {*}[dict values $channels]]] pin channels"
}
