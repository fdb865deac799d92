# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $::env(PICTURE_DEF)

# Show macros, pins and the chosen heat map, not the power grid
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_HEAT_MAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEAT_MAP)" true]
}

# Mark the congested gcells of a global route report. The markers show
# only in a session with the GUI, which then needs the view fitted first.
if {[info exists ::env(PICTURE_MARKERS)]} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_MARKERS)]
  puts "picture: [$category getMarkerCount] congested gcells"
  gui::select_marker_category $category
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
# Highlight the instances whose names match a pattern, such as the spare
# cells. Highlights too show only in a session with the GUI.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {[gui::enabled]} {
  gui::fit
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
if {[gui::enabled]} {
  exit
}
