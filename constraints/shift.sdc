# Shift mode constraints

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Corner role
# Sign-off names the role of its corner, and a flow session its corners. OpenSTA has no derate per
# corner, so a session with several corners takes the slow derates, the pessimistic side for setup.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
  set corner_role $::env(CORNERS)
}
if {$corner_role ni {slow typical fast}} {
  error "unknown corner role '$corner_role'"
}

# Cell and net derates
# The slow corner adds 6% late on cells for aging and junction temperature above 100 C.
set cell_late [expr {$corner_role eq "slow" ? 1.11 : 1.05}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# The SRAMs have a typical view only, so 10% both ways stands in for their corners, plus the 6%
# aging and temperature derate at the slow corner. Their setup times take the late factor too,
# and their hold times none, since an early factor would shrink them.
set sram_late [expr {$corner_role eq "slow" ? 1.16 : 1.10}]
set sram_masters [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay $sram_late $sram_masters
set_timing_derate -late -cell_check $sram_late $sram_masters

# Transition limits
# The SRAM address and mask pins get their 0.15 ns limit from the graded macro views, since
# OpenSTA's set_max_transition takes no pins.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Scan controls
# Hold scan_en and scan_mode high, so that every chain shifts, every clock gate is open and both
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Clock arrivals for port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set bus_clock [at_mean_arrival hclk]

# Input stream
set stream_inputs [get_ports {in_data* in_valid in_last out_ready}]
set_input_delay {*}$core_clock -max 5.6 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs

# Output stream
set stream_outputs [get_ports {in_ready out_data* out_valid out_last out_fail out_iterations* out_corrected*}]
set_output_delay {*}$core_clock -max 5.0 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Register bus
# hresetn is released synchronously to hclk, as AMBA requires, so it is timed as a bus input.
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$bus_clock -max 12.5 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 12.5 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Scan ports
# Chains 0 to 5 shift on core_clk and chains 6 and 7 on hclk, each with 40% of the 50 ns period
# outside. The controls reach both domains, so they carry both clocks.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en scan_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set bus_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set bus_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$bus_clock -max 20.0 $bus_scan_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_scan_inputs
set_input_delay {*}$bus_clock -max 20.0 -add_delay $scan_controls
set_input_delay {*}$bus_clock -min 0.0 -add_delay $scan_controls
set_output_delay {*}$bus_clock -max 20.0 $bus_scan_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_scan_outputs

# Decoder reset
# Bound core_rst_n to 12.5 ns instead of timing it to a clock. It is asynchronous to both clocks,
# and with the synchronizers bypassed it reaches every core_clk register's reset pin directly.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports core_rst_n]
# Drop hold on core_rst_n, whose release is synchronized and whose assertion has no minimum delay.
set_false_path -hold -from [get_ports core_rst_n]

# Clock-domain crossings
set core_registers [all_registers -clock core_clk]
set bus_registers [all_registers -clock hclk]

# Bound the configuration handshake to 12.5 ns, as in function mode. Its request passes a two-flop
# synchronizer, and the held set is taken two core_clk edges after the request is first sampled.
set_max_delay -ignore_clock_latency 12.5 -from $bus_registers -to $core_registers
# Drop hold into core_clk, because the set is loaded with the request and held until the acknowledge.
set_false_path -hold -from $bus_registers -to $core_registers

# Bound the status handshake to 12.5 ns, as in function mode. The snapshot is taken two hclk edges
# after its request is first sampled, so it is stable with more than an hclk period to spare.
set_max_delay -ignore_clock_latency 12.5 -from $core_registers -to $bus_registers
# Drop hold into hclk, because the snapshot is loaded with the request and held until the acknowledge.
set_false_path -hold -from $core_registers -to $bus_registers
