# Stage checks

# Stop on any gap in the constraints: unconstrained endpoints, unclocked
# registers, ports without delays, loops and clocks reached twice.
#
# Once the port delays count from a register's clock pin, the timer lists an
# input port that drives nothing as an unconstrained endpoint of its own.
# Such a port is reported and passed over, as are the clock pins of spare
# flops, which are tied low until a change joins them to the tree.
proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose }
  set gaps {}
  set unread {}
  set spare_clocks 0
  set lines [split [string trim $text] \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {unconstrained endpoint} $line]} {
      while {[regexp {^\s+(\S+)$} [lindex $lines $index+1] -> name]} {
        incr index
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
          lappend unread $name
        } else {
          lappend gaps "unconstrained endpoint $name"
        }
      }
    } elseif {[regexp {unclocked register/latch pins} $line]} {
      while {[regexp {^\s+(\S+)$} [lindex $lines $index+1] -> name]} {
        incr index
        if {[regexp {^spare_[^/]+/CLK$} $name]} {
          incr spare_clocks
        } else {
          lappend gaps "unclocked register pin $name"
        }
      }
    } elseif {[string trim $line] ne ""} {
      lappend gaps $line
    }
  }
  if {[llength $unread]} {
    puts "check: unread inputs passed over: $unread"
  }
  if {$spare_clocks} {
    puts "check: $spare_clocks clock pins of spare flops, tied low, passed over"
  }
  if {[llength $gaps]} {
    puts [join $gaps \n]
    error "check_setup found gaps in the constraints"
  }
  puts "check: constraints complete"
}

# Stop on a macro that is off the die, off the manufacturing grid, turned or
# overlapping another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {int(round(0.001 * [$block getDbUnitsPerMicron]))}]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Stop on a supply net that does not reach every cell
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: supplies connected"
}
