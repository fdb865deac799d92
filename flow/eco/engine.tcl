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

# Sweep the old logic and route what changed
set removed [sweep_dead_logic [dict get $patch old_nets]]
foreach entry [dict get $patch moved] {
  lappend touched {*}[lrange $entry 1 2]
}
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
