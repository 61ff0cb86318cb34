# Clock rebalance session between global and detailed routing
#
# The make targets run this once on each new global route (Makefile, grt-rebalance). With
# CLOCK_REBALANCE set it balances the clock branches again on the global route's parasitics
# (flow/clock_rebalance.tcl), repairs the antennas of the nets that it routed again, and writes
# the global route back; otherwise it writes nothing.
# It runs in a session of its own for two reasons:
# - Run at the end of the global-route stage's own session, the same rounds read an SRAM clock pin
#   0.93 ns later than a fresh session of the same global route, aimed at 4.558 ns instead of
#   3.880 ns, and left core_clk at 4.887 ns and 1.447 ns at ss (xg, against xb's 4.121 and 0.759).
#   The cause was not traced.
# - It edits the database outside the resizer, after which the resizer stops in the same session
#   on EST-0104 (xr), so the detailed-route stage's repairs need a session of their own.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(CLOCK_REBALANCE)] || !$::env(CLOCK_REBALANCE)} {
  puts "Clock rebalance: off"
  exit
}
load_design 5_1_grt.odb 5_1_grt.sdc
set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/route_setup.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
pin_access

# Read the clock trunk nets' wire at its routed capacitance
# The slow corner's met3 and met4 capacitance is scaled by CLOCK_TRUNK_CAP_SCALE (flow/config.mk)
# for every net in this session, which reads only clock arrivals. Clock nets have met3 and met4
# alone at global route; a register's own clock net, not under the trunk rule, is read light by the
# same share, on a wire of tens of um.
if {[info exists ::env(CLOCK_TRUNK_CAP_SCALE)] && $::env(CLOCK_TRUNK_CAP_SCALE) ne ""} {
  rename set_layer_rc flow_set_layer_rc
  proc set_layer_rc {args} {
    set index [lsearch -exact $args -capacitance]
    if {[lsearch -exact $args slow] >= 0 && [lsearch -regexp $args {^met[34]$}] >= 0 && $index >= 0} {
      lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::env(CLOCK_TRUNK_CAP_SCALE)}]
      puts "Clock rebalance: set_layer_rc $args"
    }
    flow_set_layer_rc {*}$args
  }
  source $::env(LAYER_PARASITICS_FILE)
  rename set_layer_rc {}
  rename flow_set_layer_rc set_layer_rc
}
estimate_parasitics -global_routing
source $flow_scripts/clock_rebalance.tcl
rebalance_clocks 3
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
source $flow_scripts/supplies.tcl
source $flow_scripts/clock_detours.tcl
report_clock_detours rebalance
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
