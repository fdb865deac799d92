# Engine constraints

# Select the mode. The layout mode times functional paths at speed and leaves
# scan_en free, so that the flow also repairs hold on the shift paths.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 937
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
if {$mode eq "shift"} {
  set fab_period 10000
} else {
  set fab_period 2500
}
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan enable
if {$mode eq "func"} {
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The weight memory and the accumulator register files have a typical view
# only, so they take twice the derate.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Neighbor records from the adjacent builder
set_input_delay {*}$core_outside -max 375 [get_ports {nbr_valid nbr_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {nbr_valid nbr_data*}]
set_output_delay {*}$core_outside -max 375 [get_ports nbr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports nbr_ready]

# Force records to the integrator across the tile
set_output_delay {*}$core_outside -max 470 [get_ports {force_valid force_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {force_valid force_data*}]
set_input_delay {*}$core_outside -max 470 [get_ports force_ready]
set_input_delay {*}$core_outside -min 0 [get_ports force_ready]

# AHB-Lite on the fabric clock
set_input_delay {*}$fab_outside -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fab_outside -max 1000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fab_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan chains, 16 on the core clock and the last on the fabric clock. The
# tester's side takes half the period.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_chain_ends
set_output_delay {*}$core_outside -min 0 $core_chain_ends
set_input_delay {*}$fab_outside -max [expr {0.5 * $fab_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside -max [expr {0.5 * $fab_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[16]}]
if {$mode ne "shift"} {
  # Leave setup to the scan outputs out outside shift mode. Each carries the
  # last register of a chain, and the tester reads it only while shifting,
  # where the shift mode times it at the shift clock; no logic reads it in
  # functional mode. Hold stays, so that the flow repairs the chain ends.
  set_false_path -setup -to [get_ports scan_out*]
}

# Asynchronous resets. Each feeds only the first stage of its own reset
# synchronizer, so the wire is bounded to one core period and hold is left
# to the synchronizer. The bound counts from the pin: the input delay names
# no reference register, whose clock latency (about 520 ps at SS) would
# otherwise be added to the data while -ignore_clock_latency keeps it out of
# the required time, and leave only about 170 ps of the 937 ps.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# Bound the raw core reset to its synchronizer
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
# Leave hold on the raw core reset to its synchronizer
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
# Bound the raw fabric reset to its synchronizer
set_max_delay 937 -ignore_clock_latency -from [get_ports fab_rst_n]
# Leave hold on the raw fabric reset to its synchronizer
set_false_path -hold -from [get_ports fab_rst_n]

# Crossings in the register bridge. The two clocks are asynchronous, but no
# clock group is declared, because a group would also drop the bounds below.
# The request and the acknowledge pass
# two-flop synchronizers, and the data fields beside them are held until the
# handshake completes, so each crossing is bounded to one core period and its
# hold is left to the handshake.
set fab_sources [get_cells {u_bridge.request* u_bridge.hold_*}]
set core_sources [get_cells {u_bridge.acknowledge* u_bridge.core_ready* u_bridge.resp_*}]
# Bound the request and its fields into the core clock
set_max_delay 937 -ignore_clock_latency -from $fab_sources -to [get_clocks core_clk]
# Leave hold on the request and its fields to the handshake
set_false_path -hold -from $fab_sources -to [get_clocks core_clk]
# Bound the acknowledge and the response into the fabric clock
set_max_delay 937 -ignore_clock_latency -from $core_sources -to [get_clocks fab_clk]
# Leave hold on the acknowledge and the response to the handshake
set_false_path -hold -from $core_sources -to [get_clocks fab_clk]

# The scan enable is held by case analysis in both sign-off modes. The layout
# mode leaves it free so that the flow builds its buffer tree and repairs
# hold on the shift paths, and bounds it to two core periods, since it
# settles a whole shift cycle ahead of any edge that uses it.
if {$mode eq "layout"} {
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  # Bound the scan enable to two core periods
  set_max_delay [expr {2 * $core_period}] -from [get_ports scan_en]
  # Leave hold on the scan enable out. It changes only between shift and
  # capture, a whole shift cycle away from any edge that uses it, and both
  # sign-off modes hold it constant, so hold buffers on its tree would only
  # slow it.
  set_false_path -hold -from [get_ports scan_en]

  # Keep 60 ps in hand on the fitting network's energy add, from the picked
  # row energy and b3 into u_fit.energy_value. The energy saturation (ECO 2)
  # widens the add by five carry stages, which a repair near its new cells
  # brought only to -29.4 ps on the spare-bearing base without this margin.
  set_max_delay [expr {$core_period - 60}] -from [get_cells {u_fit.pick_energy* u_fit.b3*}] \
    -to [get_cells {u_fit.energy_value*}]

  # Keep 40 ps in hand on the register block's energy sum, from
  # u_regs.energy_atom into energy_low and its carry. ECO 2's saturation
  # logic lands beside it, and the all-layer ECO 2 left it 18.8 ps short on
  # a base with the margin above alone.
  set_max_delay [expr {$core_period - 40}] -from [get_cells {u_regs.energy_atom*}] \
    -to [get_cells {u_regs.energy_low* u_regs.energy_carry*}]
}
