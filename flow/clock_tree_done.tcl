# After the clock tree

set flow_scripts [file dirname [info script]]

# Read the constraints again with the tree built
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
set ::scan_free 1
source $::env(PROJECT_SDC)
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls

# Split slow leaves, then balance the branches below the trunk
# Local trees (CLOCK_LOCAL_TREES) have leaves of their own size, and the split passes over their
# buffers by name (clock_*), but the tree builder still builds hclk's trees below the bus clock's
# branch drivers. With the split left out along with the local trees, one of those leaves ran
# 400 um to u_front_end/hrdata[8] and nine register clock pins reached 202 ps at the typical
# corner against 150 ps (route-15, runs/clock_tree.rst, Eighth pass), so the split runs always.
source $flow_scripts/clock_leaf_split.tcl
source $flow_scripts/clock_balance.tcl
source $flow_scripts/clock_early.tcl
detailed_placement
estimate_parasitics -placement

# Rebuild the scan enable net as a tree
# Single-drive and delay buffers stay out of this repair, as in placement.
set slow_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
set_dont_use $slow_buffers
set_dont_use $delay_cells
source $flow_scripts/scan_enable_tree.tcl
unset_dont_use $delay_cells
estimate_parasitics -placement

# Repair setup in function mode, then hold in function mode and with the chains shifting
# Sign-off holds scan_en and scan_mode at 0 in function mode and at 1 in shift mode, so hold is
# repaired in those two states. With scan_en free, its own paths to the scan enables, which
# neither mode has, showed as hold misses of up to 4.2 ns, and repair spent its rounds on them.
source $flow_scripts/padding.tcl
set_case_analysis 0 $scan_controls
repair_timing_helper -setup
repair_timing_helper -hold
set_case_analysis 1 $scan_controls
repair_timing_helper -hold
set_case_analysis 0 $scan_controls
detailed_placement
check_placement -verbose
global_connect

# Hold the scan controls for the later stages
# Global route repairs function-mode timing only.
set_case_analysis 0 $scan_controls

# Report the tree as built
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Keep net names apart from instance names
source $flow_scripts/unique_names.tcl
