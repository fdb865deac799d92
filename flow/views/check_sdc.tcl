# Hand-off constraints read back

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set path $::env(VIEW_DIR)/${level}_$mode.sdc

# Refuse a file that sources another, which the receiver will not have
set file [open $path]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$} $text line]} {
  error "$level $mode constraints source a file: $line"
}

# Read the cells at the slow corner and the routed netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/$level.v
link_design $level

# Read the constraints back. Any message, such as a name that matches
# nothing, fails the check.
sta::redirect_string_begin
set status [catch {read_sdc $path} result]
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:[Ww]arning|[Ee]rror).*$} $messages]
if {$status} {
  error "$level $mode constraints do not read back: $result"
}
if {[llength $warnings]} {
  puts [join $warnings \n]
  error "$level $mode constraints read back with [llength $warnings] messages"
}
set clocks [lmap clock [all_clocks] { format "%s %g" [get_name $clock] [get_property $clock period] }]
if {![llength $clocks]} {
  error "$level $mode constraints define no clock"
}
puts "check: $level $mode constraints read back with no message, clocks [join $clocks {, }]"
