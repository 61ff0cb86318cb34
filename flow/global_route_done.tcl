# After global routing

set flow_scripts [file dirname [info script]]

# Repair antennas again with a margin on the ratio, by diodes alone
# The flow's own rounds repair each net to the limit itself, and the longer wires of detailed
# routing then broke it on 161 nets of the first pass. A margin of 30% leaves room for them.
# Each repaired net is routed again, and a trunk net then leaves met3 and met4 where met3 is
# full. With jumpers this round added 60 met1 and met2 guides to the trunk of cts-18, and by
# diodes alone 26.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

# Repair slew and capacitance on the nets that the antenna round and timing repair routed again
# The flow's last slew repair comes before its timing repair, whose buffer removal joins nets, and
# before the antenna round above, which routes each net with a diode again. On route-15 one such
# net's guide grew from 704 um to 2,249 um around the state row when its two diodes went in, and
# a buf_6 then drove it at 1.73 ns against 1.0 ns; another, of 2,256 um, came out of the incremental
# routes after timing repair (runs/routing.rst, Ninth pass). With the routes as they now stand,
# slew repair runs once more, and any net that it changes gets the antenna round again.
if {![info exists ::env(GRT_FINAL_SLEW_REPAIR)] || $::env(GRT_FINAL_SLEW_REPAIR)} {
  set final_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1 \
    */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
  set_dont_use $final_dont_use
  estimate_parasitics -global_routing
  puts [format "Final slew repair: %d slew and %d capacitance violations before" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  repair_design_helper
  global_route -start_incremental
  source $flow_scripts/padding.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_post_final_slew_repair.rpt
  source $flow_scripts/supplies.tcl
  repair_antennas -iterations 5 -ratio_margin 30 -diode_only
  check_placement -verbose
  estimate_parasitics -global_routing
  puts [format "Final slew repair: %d slew and %d capacitance violations after" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_worst_slack -max
  report_worst_slack -min
}

# Give the trunk its rule for detailed routing
# With the rule on during global routing, the router met overflow in gcells cut by the macros'
# edges, where no wider route helps, and then took the rule off one clock net a pass, each pass
# of six minutes, for over an hour. The global route keeps clock nets on met3 and met4 where met3
# has room, and the detailed router widens and spaces the trunk nets by the rule.
source $flow_scripts/trunk_rule.tcl
