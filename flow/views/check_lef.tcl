# Hand-off abstract read back

set level $::env(VIEW_LEVEL)
set dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)

# Read the technology, the cells and the macros inside the level
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}

# Read the abstract, which must read without a message
utl::redirectStringBegin
set status [catch {read_lef $dir/$level.lef} result]
set messages [utl::redirectStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]
if {$status || [llength $warnings]} {
  error "$level abstract does not read cleanly: [lindex [concat $warnings [list $result]] 0]"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  error "$level abstract holds no block named $level"
}

# Compare its pins with the ports of the routed netlist. The link needs
# no timing, so the missing Liberty views go unreported.
suppress_message ORD 2011
read_verilog $dir/$level.v
link_design $level
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signals [$mterm getName]
  }
}
if {[lsort $signals] ne $ports} {
  error "$level abstract has [llength $signals] signal pins against [llength $ports] ports of the netlist"
}
if {[llength $supplies] != 2} {
  error "$level abstract has supply pins '$supplies', where VDD and VSS were expected"
}

# The next level routes over the block above its highest pin layer, so
# nothing may be obstructed there
set top_pin_level 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set top_pin_level [expr {max($top_pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_pin_level} {
    error "$level abstract obstructs [$layer getName], above its highest pin layer"
  }
}

# Report the size and the obstructed area of each layer
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set areas {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[dict exists $areas $layer]} {
    set area [expr {$area + [dict get $areas $layer]}]
  }
  dict set areas $layer $area
}
puts [format "check: %s abstract read, %.3f x %.3f um, %d signal pins, supplies %s" $level $width $height [llength $signals] $supplies]
dict for {layer area} $areas {
  puts [format "check: %s obstructs %s over %.1f um2" $level $layer $area]
}
puts "check: $level abstract PASS"
