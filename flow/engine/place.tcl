# Engine placement

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
read_db $::env(RESULTS)/1_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# Check the macros and partitions before spending time on placement
check_macros
set block [ord::get_db_block]
set partitions [lmap name {u_part0 u_part1 u_part2 u_part3} { $block findInst $name }]

# Hold the registers that face the partitions at their pins, and those of the
# neighbor and force ports at the inner corner, through global placement, so
# that the wires between levels stay short. Legalization later moves them
# into the spine and the corner region. A register that faces two
# partitions is left to the placer.
source $::env(FLOW_DIR)/common/port_registers.tcl
set pins {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![regexp {^(core_clk|core_rst_n|scan_)} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] ok x y
      lappend pins [list [$partition getName] $x $y [$iterm getNet]]
    }
  }
}
set spine_registers [facing_registers $pins]
place_at_pins $spine_registers spine
set corner_x [[[lindex $partitions 1] getBBox] xMax]
set corner_y [[[lindex $partitions 0] getBBox] yMin]
set inset [ord::microns_to_dbu 2.16]
set pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(nbr|force)_} [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] ok x y
    set x [expr {max($x, $corner_x + $inset)}]
    set y [expr {min($y, $corner_y - $inset)}]
    lappend pins [list ports $x $y [$bterm getNet]]
  }
}
set port_registers [facing_registers $pins 1]
place_at_pins $port_registers "inner corner"
set held [concat [dict keys $spine_registers] [dict keys $port_registers]]
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# Place globally, driven by timing and routes
global_placement -timing_driven -routability_driven -density 0.70
puts "place: first global placement done"

# Stitch the chains through the top's flops and the partitions, buffer the
# ports that meet logic directly, then settle the new nets
stitch_top_chains $partitions 10.8 {*.meta*}
buffer_bare_ports {^(core_clk|fab_clk|scan_en)$} BUFx2_ASAP7_75t_R

# Free the output ports' buffers again. The scan outputs lie far from the
# chains' ends, and a kept BUFx2 there drives hundreds of microns of wire;
# repair keeps a buffer at every output in any case.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
}
check_constraints
global_placement -incremental -timing_driven -routability_driven -density 0.70
puts "place: incremental global placement done"

# Set down the spare cells: a general grid over the spine and the corner
# region, and a cluster beside each register that the energy change widens
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
set boxes [lmap partition $partitions { lmap value [list [[$partition getBBox] xMin] [[$partition getBBox] yMin] \
  [[$partition getBBox] xMax] [[$partition getBBox] yMax]] { ord::dbu_to_microns $value } }]
set spine_box [list [lindex $boxes 0 2] [lindex $core_box 1] [lindex $boxes 1 0] [lindex $core_box 3]]
set corner_box [list [lindex $boxes 1 2] [lindex $core_box 1] [lindex $core_box 2] [lindex $boxes 1 1]]
set spare_pitch 35.0
# The corner region's SRAMs push some centres aside (off_obstacles), and on
# seven rows a register east of an SRAM came 25.3 um from the nearest cluster
# (CI's top, placed on the partition's placement abstract). Eight rows of
# 25.4 um bring the farthest free point of the region to 22.1 um from a grid
# centre, against 24.5 um on seven.
lappend corner_box 35.0 28.0
set clusters {}
foreach centre [spare_grid g [list $spine_box $corner_box] $spare_pitch] {
  lappend clusters [concat $centre [list $::spare_general]]
}
foreach {name pattern types} $::spare_energy_change {
  lappend clusters [concat $name [register_middle $pattern] [list $types]]
}
place_spares $clusters

# Free the port registers, then repair slew, load and fan-out, which builds
# the scan enable's buffer tree
foreach inst $held {
  $inst setPlacementStatus PLACED
}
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
