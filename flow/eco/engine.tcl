# Engine functional ECO

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/eco/patch.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE)
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
if {[info exists ::env(ECO_HOOK)]} {
  source $::env(ECO_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(RESULTS)/reports
file mkdir $reports

# Time the start
extract_parasitics -for_timing
set start_slacks [corner_slacks]
puts "eco: start slacks (setup hold) $start_slacks"

# Apply the patch and place the new cells in the room beside the weight
# memory. A cell whose logic lies over 40 um from the room stays beside its
# logic, and never starts over a partition: the energy add's inputs come from
# the corner region and its register stands in the spine, so its cells start
# at the partition's edge on the side of their drivers. A cell that drives a
# register's data input starts beside that register.
remove_fillers
global_route -start_incremental
set patch [apply_patch $::env(ECO_PATCH)]
set new_cells [dict get $patch cells]
set room [nearest_room [dict get $patch moved]]
place_new_cells $new_cells $room 40.0 {u_part0 u_part1 u_part2 u_part3} 1 1
global_connect

# Clock the new registers from a leaf and stitch them into the chains
set touched [cell_nets $new_cells]
set stitched [lmap entry [dict get $patch flops] { [lindex $entry 0] getName }]
foreach entry [dict get $patch flops] {
  lassign $entry flop source
  set leaves [clock_leaves $source]
  set leaf [hang_on_leaf $flop $leaves]
  lassign [stitch_flop $flop $leaves $stitched] next chain_net
  lappend stitched $next
  lappend touched $leaf $chain_net
}

# Sweep the old logic
set removed [sweep_dead_logic [dict get $patch old_nets]]
foreach entry [dict get $patch moved] {
  lappend touched {*}[lrange $entry 1 2]
}

# Nets of the given cells whose pins span more than reach (um), by half the
# perimeter of their box, and the cells on them
proc long_nets {cells reach} {
  set reach [ord::microns_to_dbu $reach]
  set nets {}
  set on {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
          || [dict exists $nets [$net getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $reach} {
        dict set nets [$net getName] $span
        foreach other [$net getITerms] {
          dict set on [[$other getInst] getName] [$other getInst]
        }
      }
    }
  }
  return [list $nets [dict values $on]]
}

# Split the new logic's long wires. A new register stands beside its data
# logic and the gate that reads it back beside the read multiplexer, up to
# 225 um away, and the flow's extraction reads the slew at the far end of
# such a wire up to a third under sign-off's (228 against 334 ps at an ECO 2
# gate on the top of 9a595c1, whose limit is 320). Repair may buffer only
# those nets: every other net, the other nets of their cells too, is held.
# Splitting each wire at 100 um leaves a segment at most a fifth of the RC
# of the 220 um wires that failed.
set long_reach 100.0
lassign [long_nets $new_cells $long_reach] long on_long
if {[dict size $long]} {
  set masters [master_snapshot]
  set held [hold_outside $on_long]
  foreach inst $on_long {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $long [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  repair_design -max_wire_length $long_reach
  release $held
  set buffered [changed_cells $masters]
  legalize_only $buffered
  lappend touched {*}[dict keys $long] {*}[cell_nets $buffered]
  set spans [lmap span [dict values $long] { ord::dbu_to_microns $span }]
  puts [format "eco: %d nets of the new logic span over %.0f um, the longest %.1f um; repair changed %d cells on them" \
    [dict size $long] $long_reach [tcl::mathfunc::max {*}$spans] [llength $buffered]]
  lassign [long_nets [concat $new_cells $buffered] $long_reach] still
  puts "eco: [dict size $still] nets of the new logic span over $long_reach um after repair"
}

# Route what changed
set rerouted [drop_wires [concat $touched [cell_nets $new_cells]]]
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental
route_in_detail M7 $reports/6_eco.drc.rpt $new_cells

# Time the patched layout
extract_parasitics -for_timing
set routed_slacks [corner_slacks]
puts "eco: routed slacks (setup hold) $routed_slacks"
puts "eco: worst slack at the new cells (setup hold) [cell_slacks $new_cells]"

# Repair the neighbourhood of the new logic where the change costs slack,
# in up to four rounds, since on the spare-bearing base the second left the
# energy add 30 ps short. Every other cell and net is held, and only what
# repair touched moves. The margins are those of the top's crossing-wire
# stage, whose hold margin of 5 ps covers the largest difference between
# the flow's and sign-off's hold slack found on the top (4.1 ps).
set setup_margin 2
set hold_margin 5
for {set round 1} {$round <= 4} {incr round} {
  lassign [cell_slacks $new_cells] new_setup new_hold
  if {$new_setup >= $setup_margin && $new_hold >= $hold_margin} {
    break
  }
  set area [neighbourhood $new_cells 3]
  set masters [master_snapshot]
  set held [hold_outside $area]
  global_route -start_incremental
  repair_design
  if {$new_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$new_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  release $held
  set repaired [changed_cells $masters]
  puts "eco: repair changed [llength $repaired] of [llength $area] cells near the new logic"
  legalize_only $repaired
  set rerouted [concat $rerouted [drop_wires [cell_nets $repaired]]]
  global_route -end_incremental
  route_in_detail M7 $reports/6_eco.drc.rpt $new_cells
  extract_parasitics -for_timing
  set routed_slacks [corner_slacks]
  puts "eco: repaired slacks (setup hold) $routed_slacks"
  puts "eco: worst slack at the new cells (setup hold) [cell_slacks $new_cells]"
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# Check the routing rules
drt::check_drc -output_file $reports/7_eco.drc.rpt
set report [open $reports/7_eco.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, $violations routing violations"
if {$violations} {
  error "the patched top has $violations routing violations"
}

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# Extract and report
extract_parasitics -for_timing
write_spef $::env(RESULTS)/6_final.spef
check_constraints
write_stage_reports 7_eco eco
