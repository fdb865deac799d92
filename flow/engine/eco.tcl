# Engine crossing-wire ECO

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE)
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7

# The wires from the spine to the corner region cross 214 um of partition,
# where no buffer can stand. Packed between neighbours along the whole way,
# such a wire carries over 50 fF, and its far-end slew passes the limit.
# Give the wires over the limit three times the spacing on M6, and
# route them again. Each round also picks up neighbours that the new routes
# crowded.
set crossing_span [ord::microns_to_dbu 150.0]
set crossing_limit_ff 42.0
set crossing_rounds 3
create_ndr -name crossing -width *1 -spacing {M1:M5 *1 M6 *3 M7 *1}

# Find the nets whose pins lie on both sides of a partition
set block [ord::get_db_block]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set x_values {}
  foreach terminal [$net getITerms] {
    set location [$terminal getAvgXY]
    if {[llength $location] == 3} {
      lappend x_values [lindex $location 1]
    }
  }
  if {[llength $x_values] < 2} {
    continue
  }
  set x_values [lsort -integer $x_values]
  if {[lindex $x_values end] - [lindex $x_values 0] > $crossing_span} {
    lappend candidates $net
  }
}
puts "eco: [llength $candidates] nets span more than 150 um"

proc wire_capacitance {net_name} {
  with_output_to_variable report { report_net -digits 3 $net_name }
  if {![regexp {Wire capacitance: ([0-9.]+)} $report -> value]} {
    error "eco: no wire capacitance reported for $net_name"
  }
  return $value
}

remove_fillers
set spaced {}
for {set round 1} {$round <= $crossing_rounds} {incr round} {
  extract_parasitics -for_timing

  # Pick the crossing wires over the limit
  set victims {}
  set worst 0.0
  foreach net $candidates {
    set capacitance [wire_capacitance [$net getName]]
    set worst [expr {max($worst, $capacitance)}]
    if {$capacitance > $crossing_limit_ff && [lsearch -exact $spaced [$net getName]] < 0} {
      lappend victims $net
    }
  }
  puts "eco: round $round, [llength $victims] crossing wires over $crossing_limit_ff fF, worst [format %.1f $worst] fF"
  if {[llength $victims] == 0} {
    break
  }

  # Space them and route them again
  global_route -start_incremental
  foreach net $victims {
    assign_ndr -ndr crossing -net [$net getName]
    lappend spaced [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(RESULTS)/reports/6_eco.drc.rpt \
    -droute_end_iter 64
}
puts "eco: [llength $spaced] crossing wires spaced"

# Drive the crossing wires whose edges still pass 280 ps in the flow from
# the strongest buffer or inverter, 40 ps under the limit to leave room for
# the difference between the flow's extraction and sign-off's. A spaced wire that had to step round its neighbours can end up
# longer than before, and a stronger driver is all that is left for it.
extract_parasitics -for_timing
set resized [dict create]
foreach net $candidates {
  set driver ""
  set worst_slew 0.0
  foreach terminal [$net getITerms] {
    set pin [get_pins [$terminal getName]]
    if {[$terminal isOutputSignal]} {
      set driver [$terminal getInst]
    } else {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
  }
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {$worst_slew <= 280.0} {
    continue
  }
  if {[string match BUF* $master] && $master ne "BUFx24_ASAP7_75t_L"} {
    dict set resized [$driver getName] BUFx24_ASAP7_75t_L
  } elseif {[string match INV* $master] && $master ne "INVx13_ASAP7_75t_L"} {
    dict set resized [$driver getName] INVx13_ASAP7_75t_L
  }
}
puts "eco: [dict size $resized] crossing drivers resized: $resized"
if {[dict size $resized]} {
  global_route -start_incremental
  dict for {name master} $resized {
    replace_cell [get_cells $name] $master
  }

  # Let only the resized drivers move
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $resized [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  foreach name [dict keys $resized] {
    foreach terminal [[$block findInst $name] getITerms] {
      set net [$terminal getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $::env(RESULTS)/reports/6_eco.drc.rpt \
    -droute_end_iter 64
}

# Repair what the new routes changed, then fill the rows again. Hold gets
# 5 ps of margin: on the 200 worst hold endpoints of engine-route 12 the
# flow read at most 4.1 ps more slack at FF than sign-off, outside three scan
# inputs behind one gated clock net that sign-off's extraction lumps into a
# single 2.6 kohm piece.
repair_routed_timing -skip_antennas -setup_margin 2 -hold_margin 5
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# Report and save
extract_parasitics -for_timing
check_constraints
write_stage_reports 6_eco eco
write_db $::env(RESULTS)/5_eco.odb
