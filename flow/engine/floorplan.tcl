# Engine floorplan

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_verilog $::env(NETLIST)
link_design nnp_engine
set block [ord::get_db_block]

# Swap in the scan flip-flops before the constraints name any register
swap_scan_flops scan_en
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Find the partitions and the top's own macros by master and instance path
proc find_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
set partitions [find_insts nnp_partition u_part*]
set weights [find_insts fakeram7_128x64 u_fit.*]
set accumulators [find_insts fakeregfile_128x64 u_accum.*]
if {[llength $partitions] != 4 || [llength $weights] != 1 || [llength $accumulators] != 4} {
  error "expected 4 partitions, 1 weight memory and 4 accumulator banks"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Size the corner region under the notch. The top's cells fill half of it
# once placed, after taps and repair have added about 6%. The spine's room
# is left as spare.
set utilization 0.50
set placement_growth 1.06
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "nnp_partition"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set corner_area [expr {$cell_area * $placement_growth / $utilization + $macro_area}]
set bank_width 8.36
set bank_height 33.6
set bank_pair_channel 16.0
set bank_pair_gap 10.0
set bank_span [expr {4 * $bank_width + 2 * $bank_pair_channel + $bank_pair_gap}]
set corner_width [expr {max($corner_area / $partition_height, $bank_span + 20.0)}]
set corner_width [expr {ceil($corner_width / 0.432) * 0.432}]
puts [format "floorplan: top cells %.1f um2, top macros %.1f um2, corner %.1f x %.1f um" \
  $cell_area $macro_area $corner_width $partition_height]

# Lay out the L: two columns of partitions on either side of the spine, the
# corner region east of the south column, and the notch above it. A strip of
# the top's own rows runs along the west edge, so that the AHB-Lite pins
# there get buffers ahead of their wires over the south-west partition,
# which are over 200 um long.
set margin 2.16
set west_strip 4.32
set spine 11.664
set west_column [expr {$margin + $west_strip}]
set east_column [expr {$west_column + $partition_width + $spine}]
set corner_x [expr {$east_column + $partition_width}]
set south_row $margin
set north_row [expr {$margin + $partition_height}]
set die_width [expr {$corner_x + $corner_width + $margin}]
set die_height [expr {$north_row + $partition_height + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width - $corner_x}] [expr {$die_height - $north_row}]]

# Place the partitions. The west column and u_part1 face the spine with
# their pin edges. u_part3 faces the corner region instead, where the
# dispatcher, the fitting network, the force accumulator and the control
# registers that it talks to all stand, so that none of its links cross a
# partition.
set partition_places [list \
  [list $west_column $north_row R0] \
  [list $east_column $north_row MY] \
  [list $west_column $south_row R0] \
  [list $east_column $south_row R0]]
foreach partition $partitions place $partition_places {
  lassign $place x y orientation
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation -exact
}

# Block the notch for the mesh router on every layer
set notch [list [ord::microns_to_dbu $corner_x] [ord::microns_to_dbu $north_row] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Place the accumulator banks in facing pairs below the port registers at the
# inner corner, and the weight memory below them with its pins towards the
# spine. The weight memory stands 20 um in from u_part3's pin edge, which
# leaves room for that partition's link registers.
proc snap_y {value} { expr {floor($value / 2.16 + 1e-9) * 2.16} }
proc snap_x {value} { expr {floor($value / 0.432 + 1e-9) * 0.432} }
set port_region_height 40.0
set bank_y [snap_y [expr {$north_row - $port_region_height - $bank_height}]]
set strap_allowance 8.1
set bank_back_gap 8.0
set bank_x [snap_x [expr {$corner_x + ($corner_width - $bank_span - $strap_allowance) / 2}]]

# Move each bank right until two VDD and two VSS M5 straps of the top's grid
# cross it, 0.3 um or more inside its edges. The straps start every 5.4 um
# from 2.46 um, so each move takes 2.7 um on average, which the centering
# allows for. With one pair over the outer banks, the static drop there was
# twice that of the inner ones.
proc strap_aligned {x} {
  while {1} {
    set ahead [expr {fmod(2.46 - $x + 5400.0, 5.4)}]
    if {$ahead >= 0.32 && $ahead <= 2.33} {
      return $x
    }
    set x [expr {$x + 0.432}]
  }
}

# The R0 banks stand 16 nm off the site grid, so that no M3 or M5 track
# crosses their pins, as at the mirrored banks. With a track there, the
# router dropped vias into the pins whose M4 ends came within spacing of
# the banks' supply stripes.
set track_shift 0.016
set bank_places {}
set x [strap_aligned $bank_x]
foreach pair {0 1} {
  lappend bank_places [list $x $bank_y MY]
  set x [strap_aligned [snap_x [expr {$x + $bank_width + $bank_pair_channel}]]]
  lappend bank_places [list [expr {$x + $track_shift}] $bank_y R0]
  set x [strap_aligned [snap_x [expr {$x + $bank_width + $bank_back_gap}]]]
}
foreach bank $accumulators place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
}
set weight_x [snap_x [expr {$corner_x + 20.0}]]
set weight_y [snap_y [expr {$south_row + 0.4 * $partition_height}]]
place_macro -macro_name [[lindex $weights 0] getName] -location [list $weight_x $weight_y] -orientation R0 -exact
foreach inst [concat $accumulators $weights] {
  $inst setPlacementStatus FIRM
}

# Reserve room beside the weight memory, where the fitting network's output
# stage sits, for the energy saturation change
set reserve_x [expr {$weight_x + 16.72 + 2.16}]
set reserve_y $weight_y
set reserve [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $reserve_x] [ord::microns_to_dbu $reserve_y] \
  [ord::microns_to_dbu [expr {$reserve_x + 10.8}]] [ord::microns_to_dbu [expr {$reserve_y + 8.64}]]]
$reserve setSoft

# Cut rows around the macros and drop those in the notch, then insert taps.
# The row right under the notch goes too, since its upper rail would lie on
# the notch's edge.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
set notch_limit [expr {[lindex $notch 1] - [ord::microns_to_dbu 0.3]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [lindex $notch 0] && [$box yMax] > $notch_limit} {
    odb::dbRow_destroy $row
  }
}

# Cut the rows back further at the pin edge of each memory in the corner
# region, so that its pins have room for escape routes, as in the
# partitions
proc cut_row_span {low high bottom top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $low || [$box xMin] >= $high} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {($low - $x) / $width}]
    set right_start [expr {$x + int(ceil(double($high - $x) / $width)) * $width}]
    set right_sites [expr {([$box xMax] - $right_start) / $width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $width
    }
  }
}
set pin_clearance [ord::microns_to_dbu 4.32]
foreach inst [concat $accumulators $weights] {
  set box [$inst getBBox]
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
  }
  if {$pin_sum / $pin_count < ([$box xMin] + [$box xMax]) / 2} {
    cut_row_span [expr {[$box xMin] - $pin_clearance}] [$box xMin] [$box yMin] [$box yMax]
  } else {
    cut_row_span [$box xMax] [expr {[$box xMax] + $pin_clearance}] [$box yMin] [$box yMax]
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Place the pins. The neighbor pins run east along the notch's south edge
# and the force pins north along its west edge, both from the inner corner,
# with the core clock at the corner. AHB-Lite and the fabric clock are on the
# west edge beside the south-west partition, and the scan pins on the south
# edge below the spine.
# Pins away from the die edge keep to the tracks of their layer: M5 runs
# along y at 0.048 um from 0.012, M6 along x at 0.064 um from 0.016.
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}
set notch_south [expr {$north_row - 0.5}]
set notch_west [expr {$corner_x - 0.5}]
place_pin -pin_name core_clk -layer M5 -location [list [on_track [expr {$corner_x + 1.0}] 0.012 0.048] $notch_south]
place_pin -pin_name core_rst_n -layer M5 -location [list [on_track [expr {$corner_x + 2.5}] 0.012 0.048] $notch_south]
proc port_names {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  return [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
}
set pitch 0.576
set index 0
foreach port [concat nbr_valid nbr_ready [port_names nbr_data*]] {
  place_pin -pin_name $port -layer M5 -location [list [on_track [expr {$corner_x + 4.0 + $index * $pitch}] 0.012 0.048] $notch_south]
  incr index
}
set index 0
foreach port [concat force_valid force_ready [port_names force_data*]] {
  place_pin -pin_name $port -layer M6 -location [list $notch_west [on_track [expr {$north_row + 4.0 + $index * $pitch}] 0.016 0.064]]
  incr index
}
set_io_pin_constraint -region "left:[expr {$south_row + 10}]-[expr {$north_row - 10}]" \
  -pin_names [get_ports {fab_clk fab_rst_n ahb_*}]
set_io_pin_constraint -region "bottom:[expr {$east_column - 40}]-[expr {$east_column + 40}]" \
  -pin_names [get_ports scan_*]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# Build the power grid
source $::env(FLOW_DIR)/engine/power.tcl

# Save the floorplan
write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
