# Metal-only functional ECO on spare cells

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
if {$::env(ECO_LEVEL) eq "engine"} {
  set top_layer M7
  set keep_off {u_part0 u_part1 u_part2 u_part3}
} else {
  set top_layer M5
  set keep_off {}
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# Record every cell's master and place, which the change must keep
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Time the start
extract_parasitics -for_timing
set start_slacks [corner_slacks]
puts "eco: start slacks (setup hold) $start_slacks"

# Apply the patch with cells of its own, find where each would stand beside
# its logic, then hand each cell's connections to the nearest free spare of
# its type. The patch's own cells go again.
global_route -start_incremental
set patch [apply_patch $::env(ECO_PATCH)]
set new_cells [dict get $patch cells]
set room [nearest_room [dict get $patch moved]]
place_new_cells $new_cells $room 0.0 $keep_off 0
set taken [take_spares $new_cells]
set spares [dict values $taken]

# Drive nets that cross a partition through a strong spare buffer at each
# end
if {[info exists ::env(ECO_LONG_NETS)] && $::env(ECO_LONG_NETS)} {
  set spares [concat $spares [buffer_long_nets $spares BUFx12f_ASAP7_75t_L 150.0]]
}

# Clock the new registers from a leaf and stitch them into the chains
set touched [cell_nets $spares]
set stitched {}
foreach entry [dict get $patch flops] {
  lassign $entry flop source
  set flop [dict get $taken $flop]
  lappend stitched [$flop getName]
}
foreach entry [dict get $patch flops] {
  lassign $entry flop source
  set flop [dict get $taken $flop]
  set leaves [clock_leaves $source]
  set leaf [hang_on_leaf $flop $leaves]
  lassign [stitch_flop $flop $leaves $stitched] next chain_net
  lappend stitched $next
  lappend touched $leaf $chain_net
}

# Route the nets that changed. The old logic stays in place, driving
# nothing where its loads moved to the spares.
foreach entry [dict get $patch moved] {
  lappend touched {*}[lrange $entry 1 2]
}
set rerouted [drop_wires [concat $touched [cell_nets $spares]]]
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental
route_in_detail $top_layer $reports/6_eco.drc.rpt $spares

# Time the patched layout
extract_parasitics -for_timing
set routed_slacks [corner_slacks]
puts "eco: routed slacks (setup hold) $routed_slacks"
puts "eco: worst slack at the spares taken (setup hold) [cell_slacks $spares]"

# Stop on any cell that was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $now} {
    puts "eco: cell $name differs from the base"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "the metal-only change touched $changed cells of the base layers"
}
puts "eco: every cell of the base stands as it stood"

# Check the routing rules
drt::check_drc -output_file $reports/7_eco.drc.rpt
set report [open $reports/7_eco.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco: [dict size $taken] spares taken, $violations routing violations"
if {$violations} {
  error "the metal-only change has $violations routing violations"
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
