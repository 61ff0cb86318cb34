# After global routing

set flow_scripts [file dirname [info script]]

# Repair slew and capacitance without delay cells, then setup and hold with them
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR). Its repair_design
# resized the buffers ahead of 96 SRAM address pins into delay cells, which left those pins at up
# to 0.33 ns against their 0.15 ns limit (route-12). With delay cells kept out of the whole stage,
# hold repair put clkbuf_2 pairs on input nets, and the router took one of them 2 mm round a
# channel SRAM, 3.82 ns over its setup budget (route-13).
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
estimate_parasitics -global_routing
set_dont_use $delay_cells
repair_design_helper
unset_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair antennas again with a margin on the ratio, by diodes alone
# The flow's own rounds repair each net to the limit itself, and the longer wires of detailed
# routing then broke it on 161 nets of the first pass. A margin of 30% leaves room for them.
# Each repaired net is routed again, and a trunk net then leaves met3 and met4 where met3 is
# full. With jumpers this round added 60 met1 and met2 guides to the trunk of cts-18, and by
# diodes alone 26.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

# Give the trunk its rule for detailed routing
# With the rule on during global routing, the router met overflow in gcells cut by the macros'
# edges, where no wider route helps, and then took the rule off one clock net a pass, each pass
# of six minutes, for over an hour. The global route keeps clock nets on met3 and met4, and the
# detailed router widens and spaces the trunk nets by the rule.
source $flow_scripts/trunk_rule.tcl
