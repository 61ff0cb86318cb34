# Global route set-up

set flow_scripts [file dirname [info script]]
source $flow_scripts/padding.tcl

# Keep single-drive buffers out of repair
# With them, slew repair left SRAM address pins far over their limit.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]

# Keep delay cells out of slew repair, and give them back to timing repair
# This stage's repair_design resized the buffers ahead of 96 SRAM address pins into delay cells,
# which left those pins at up to 0.33 ns against their 0.15 ns limit (route-12). With delay cells
# kept out of hold repair too, it put clkbuf_2 pairs on input nets, and the router took one of
# them 2 mm round a channel SRAM, 3.82 ns over its setup budget (route-13). The flow runs both
# repairs in one procedure, so its timing repair is wrapped to release the delay cells first.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
if {[info procs flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
    flow_repair_timing_helper {*}$args
  }
}

# Leave room for pin access on met1
# The adjustments come from ROUTE_LAYER_ADJUSTMENTS. At met2 0.2, 21 gcells overflowed by one or
# two tracks along the top edge of the state macros, where the macros' own pins take most of
# met2, so met2 keeps 0.1. The core's horizontal demand goes to met3 once met1 is offered less.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -clock met3-met4
set_routing_layers -signal met1-met4

# Route the named clock spine nets alone and hold them
if {[info exists ::env(CLOCK_HELD_DRIVERS)] && [llength $::env(CLOCK_HELD_DRIVERS)] > 0} {
  source $flow_scripts/clock_held_route.tcl
  route_held_nets $::env(CLOCK_HELD_DRIVERS)
}

# Route the clock trunk first and keep it, where the flow asks for it
if {[info exists ::env(TRUNK_ROUTE_FIRST)] && $::env(TRUNK_ROUTE_FIRST)} {
  source $flow_scripts/trunk_route.tcl
}

# Connect the supplies of cells added since placement
source $flow_scripts/supplies.tcl
