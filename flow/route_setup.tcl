# Global route set-up

set flow_scripts [file dirname [info script]]
source $flow_scripts/padding.tcl

# Keep single-drive buffers out of repair
# With them, slew repair left SRAM address pins far over their limit. Delay cells stay available
# for hold repair.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]

# Leave room for pin access on met1
# The adjustments come from ROUTE_LAYER_ADJUSTMENTS. At met2 0.2, 21 gcells overflowed by one or
# two tracks along the top edge of the state macros, where the macros' own pins take most of
# met2, so met2 keeps 0.1. The core's horizontal demand goes to met3 once met1 is offered less.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -clock met3-met4
set_routing_layers -signal met1-met4

# Connect the supplies of cells added since placement
source $flow_scripts/supplies.tcl
