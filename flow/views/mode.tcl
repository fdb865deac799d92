# Hand-off constraints of one mode

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "views: mode $mode is neither func nor shift"
}
set level $::env(VIEW_LEVEL)
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(VIEW_ODB)

# Extract before the constraints, so that the port budgets pick their
# reference register on the routed wires, as sign-off does
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# Read the project's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write them out with every value resolved
write_sdc -digits 3 $::env(VIEW_OUT)/${level}_$mode.sdc
puts "views: $level $mode constraints written"
