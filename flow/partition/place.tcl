# Partition placement

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
read_db $::env(RESULTS)/1_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M2-M5
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# Check the macros before spending time on placement
check_macros

# Hold the port registers in the strip at the pin edge. The ports' 344.8 ps
# must not cross the table cluster, which has no room for wires along x;
# the way across is left to paths between registers, which have the whole
# period.
source $::env(FLOW_DIR)/common/port_registers.tcl
set core [[ord::get_db_block] getCoreArea]
set strip_width 24.0
fence_registers [port_registers {^(core_clk|core_rst_n|scan_en)$}] port_registers [list \
  [expr {[ord::dbu_to_microns [$core xMax]] - $strip_width}] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# Place globally, driven by timing and routes
global_placement -timing_driven -routability_driven -density 0.70
puts "place: first global placement done"

# Stitch four scan chains by place, buffer the ports that meet logic
# directly, then settle the new nets
stitch_scan_chains 4 10.8 {*.meta*}
buffer_bare_ports {^(core_clk|scan_en)$} BUFx2_ASAP7_75t_R
check_constraints
global_placement -incremental -timing_driven -routability_driven -density 0.70
puts "place: incremental global placement done"

# Set down the spare cells: a general grid over the core, and a cluster for
# the arbitration change in the room beside the bank arbiter
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set spare_pitch 35.0
set clusters {}
foreach centre [spare_grid g [list $core_box] $spare_pitch] {
  lappend clusters [concat $centre [list $::spare_general]]
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend clusters [list arbiter [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] $::spare_arbiter]
  }
}
place_spares $clusters

# Repair slew, load and fan-out, which builds the scan enable's buffer tree
estimate_parasitics -placement
repair_design
puts "place: design repaired"

# Legalize, then hold the spares where they stand
detailed_placement
fix_spares
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# Report and save
estimate_parasitics -placement
check_constraints
write_stage_reports 3_place
write_db $::env(RESULTS)/2_place.odb
write_def $::env(RESULTS)/2_place.def
write_verilog $::env(RESULTS)/2_place.v
