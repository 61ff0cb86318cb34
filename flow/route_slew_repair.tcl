# Before detailed routing

set flow_scripts [file dirname [info script]]

# Repair slew and capacitance on the routes as global routing left them
# The global-route stage's last slew repair comes before its timing repair, whose buffer removal
# joins nets, and before the antenna round of flow/global_route_done.tcl, which routes each net
# with a diode again. On route-15 one such net's guide grew from 704 um to 2,249 um round the state
# row when its two diodes went in, and a buf_6 then drove it at 1.73 ns against 1.0 ns; another, of
# 2,256 um, came out of the incremental routes after timing repair (runs/routing.rst, Ninth pass).
# The resizer stops on the parasitics that the antenna round's edits leave behind (EST-0104), so
# the repair runs here, in the detailed-route stage's own session, with pin access computed for the
# incremental routes, and the antenna round follows it again.
if {![info exists ::env(ROUTE_SLEW_REPAIR)] || $::env(ROUTE_SLEW_REPAIR)} {
  source $flow_scripts/route_setup.tcl
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  pin_access
  estimate_parasitics -global_routing
  puts [format "Route slew repair: %d slew and %d capacitance violations before" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_worst_slack -max
  report_worst_slack -min
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_route_slew_repair.rpt
  estimate_parasitics -global_routing
  puts [format "Route slew repair: %d slew and %d capacitance violations after" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_worst_slack -max
  report_worst_slack -min

  # Repair the timing that the new buffers took, as the global-route stage does after its own,
  # and then slew and capacitance once more, on the nets that the timing repair's buffer removal
  # joined
  repair_timing_helper
  repair_design_helper
  global_route -start_incremental

  # Drive every SRAM input with a buf_4 at least
  # Repair left two-drive buffers on some address pins, which reached 0.152 to 0.166 ns against
  # the pins' 0.15 ns once routed (route-15).
  set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      set driver [[$net getFirstOutput] getInst]
      if {[regexp {__(clk)?buf_[12]$} [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
        $driver swapMaster $strong_buffer
        incr upsized
      }
    }
  }
  puts "Route slew repair: $upsized SRAM input drivers upsized to buf_4"
  detailed_placement
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_route_timing_repair.rpt
  estimate_parasitics -global_routing
  puts [format "Route slew repair: %d slew and %d capacitance violations after the last repairs" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_worst_slack -max
  report_worst_slack -min

  repair_antennas -iterations 5 -ratio_margin 30 -diode_only
  check_placement -verbose
  source $flow_scripts/supplies.tcl
}

# Take the clock nets' rules off during the antenna rounds after detailed routing
# In route-19 the first round's incremental global route took the rule off clock_tap_2_net to
# relieve congestion and then stopped on a heap underflow (GRT-0183). The rounds route only the
# nets that get diodes, so the trunk keeps its wiring, and its rule goes back after each round.
if {[info procs flow_repair_antennas] eq ""} {
  rename repair_antennas flow_repair_antennas
  proc repair_antennas {args} {
    set ruled {}
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
      }
    }
    set result [flow_repair_antennas {*}$args]
    foreach {net rule} $ruled {
      $net setNonDefaultRule $rule
    }
    return $result
  }
}

# Give the clock trunk nets' met1 and met2 runs in the guides to met3 and met4
# This comes after every incremental route of the stage's repairs and antenna round, so that the
# detailed router reads the lifted guides (flow/trunk_layers.tcl).
source $flow_scripts/trunk_layers.tcl
lift_trunk_guides "before detailed routing"
