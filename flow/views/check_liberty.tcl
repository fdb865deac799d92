# Hand-off timing views read back

set level $::env(VIEW_LEVEL)
set dir $::env(VIEW_DIR)
set failures 0

# Read the cells at the slow corner and the routed netlist, which must link
# with every cell known
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
sta::redirect_string_begin
set status [catch {read_verilog $dir/$level.v; link_design $level} result]
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $messages]
if {$status || [llength $warnings]} {
  puts [join [lrange $warnings 0 4] \n]
  error "$level netlist does not link cleanly: [lindex [concat [list $result] $warnings] [expr {$status ? 0 : 1}]]"
}
set ports [lmap port [get_ports *] { get_full_name $port }]
puts "check: $level netlist linked, [llength $ports] ports"

# Read each corner's view, which must read without a message and carry
# every port of the netlist
foreach corner $::env(VIEW_CORNERS) {
  sta::redirect_string_begin
  set status [catch {read_liberty $dir/${level}_$corner.lib} result]
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $messages]
  if {$status || [llength $warnings]} {
    puts "check: FAIL $level $corner timing view does not read cleanly: [lindex [concat $warnings [list $result]] 0]"
    incr failures
    continue
  }
  set missing {}
  foreach port $ports {
    if {![llength [get_lib_pins -quiet ${level}_$corner/$level/$port]]} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    puts "check: FAIL $level $corner timing view lacks [llength $missing] ports, such as [lrange $missing 0 3]"
    incr failures
    continue
  }
  puts "check: $level $corner timing view read, every port present"
}

if {$failures} {
  error "$failures timing views of $level failed"
}
puts "check: $level timing views PASS"
