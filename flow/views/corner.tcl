# Hand-off views at one corner

set level $::env(VIEW_LEVEL)
set corner $::env(CORNERS)
set out $::env(VIEW_OUT)
source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/views/outline.tcl
read_db $::env(VIEW_ODB)

# Extract with the kit's rules, which hold one RC set for every corner
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out/${level}_$corner.spef
puts "views: $level $corner parasitics written"

# Time the block under the constraints that its abstract was made with,
# without input drivers, which would be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "views: $level $corner timing view written"

# Write the abstract and the netlist once, in the slow session. Fillers
# and taps have no function and stay out of the netlist.
if {$corner eq "slow"} {
  write_block_lef $out/$level.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$level.v
  puts "views: $level abstract and netlist written"
}
