# Engine global route

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(RESULTS)/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}

# Route signals on M2 to M7 and clocks on M4 to M7. M1 holds the cells'
# pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/engine/edge_strips.tcl

# Halve the M6 capacity over the partitions. The wires between the spine and
# the corner region cross u_part3 on M6 for over 200 um, and packed on
# adjacent tracks their coupling alone broke the slew limit. With half the
# tracks the global router spreads them over the partition's height.
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] eq "nnp_partition"} {
    set box [$instance getBBox]
    set_global_routing_region_adjustment \
      [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
      -layer M6 -adjustment 0.5
  }
}

# Route globally and keep the congestion map
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(RESULTS)/reports/5_grt.congestion.rpt
puts "grt: routed"

# Repair slew and load, then setup and hold, on the global routes
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(RESULTS)/reports/5_grt.congestion.rpt
check_placement -verbose
puts "grt: timing repaired"

# Report and save
estimate_parasitics -global_routing
check_constraints
write_stage_reports 5_grt grt
write_guides $::env(RESULTS)/5_grt.guide
write_db $::env(RESULTS)/4_grt.odb
