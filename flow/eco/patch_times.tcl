# Arrival and required times of a patch's logic

source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/eco/patch.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set corner [lindex $::corners 0]

# Timing pin of a patch reference, or "" where the base has none
proc timing_pin {kind name pin} {
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  set inst [patch_inst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [get_pins "[$inst getName]/$pin"]
}

# Read the module's ports
set file [open $::env(PATCH_PORTS)]
set lines [split [string trim [read $file]] \n]
close $file
set arrivals {}
set requireds {}
set new_flop_inputs {}
set new_flop_outputs {}
set register_outputs {}
set loads {}
foreach line $lines {
  if {[lindex $line 0] eq "input"} {
    lassign $line - port handle
    set kind [lindex $handle 0]
    if {$kind eq "net"} {
      lappend new_flop_inputs $port
      continue
    }
    set pin [expr {$kind eq "port" ? [timing_pin port [lindex $handle 1] -] : [timing_pin pin {*}[lrange $handle 1 2]]}]
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
      dict set arrivals $port $arrival
      if {[lindex $handle end] eq "QN"} {
        dict set register_outputs $port $arrival
      }
    }
  } else {
    lassign $line - port kind name pin
    if {$kind eq "flop"} {
      lappend new_flop_outputs $port
      continue
    }
    set load_pin [timing_pin $kind $name $pin]
    if {$kind eq "pin"} {
      set net [get_nets -of_objects $load_pin]
      set fanout [expr {max(1, [llength [get_pins -of_objects $net]] - 1)}]
      if {![dict exists $loads $port]} {
        dict set loads $port 0.0
      }
      dict set loads $port [expr {[dict get $loads $port] + [get_property $net capacitance] / $fanout}]
    }
    set required [get_property $load_pin required_max]
    if {$required eq "" || $required > 1e20 || $required < -1e20} {
      continue
    }
    if {![dict exists $requireds $port] || $required < [dict get $requireds $port]} {
      dict set requireds $port $required
    }
  }
}

# A new register's output comes as late as the latest output of the
# registers that the patch reads, and its data is due when the earliest
# data that the patch drives is
set register_arrival 0.0
dict for {port arrival} $register_outputs {
  set register_arrival [expr {max($register_arrival, $arrival)}]
}
foreach port $new_flop_inputs {
  dict set arrivals $port $register_arrival
}
set register_required inf
dict for {port required} $requireds {
  set register_required [expr {min($register_required, $required)}]
}
foreach port $new_flop_outputs {
  if {![dict exists $requireds $port]} {
    dict set requireds $port $register_required
  }
}

# Write the mapper's constraints: one clock whose period spans the latest
# required time, each input at its arrival and each output due at its
# required time
set period 0.0
dict for {port required} $requireds {
  set period [expr {max($period, $required)}]
}
set period [expr {ceil($period + 1.0)}]
set out [open $::env(PATCH_SDC) w]
puts $out "create_clock -name patch -period $period"
dict for {port arrival} $arrivals {
  puts $out [format "set_input_delay %.1f -clock patch \[get_ports %s\]" $arrival $port]
}
dict for {port required} $requireds {
  puts $out [format "set_output_delay %.1f -clock patch \[get_ports %s\]" [expr {$period - $required}] $port]
}
# Each output drives its loads' share of the capacitance of the nets that
# they leave, wire included
dict for {port load} $loads {
  puts $out [format "set_load %.2f \[get_ports %s\]" $load $port]
}
close $out
puts "times: [dict size $arrivals] inputs and [dict size $requireds] outputs timed, period $period ps"
