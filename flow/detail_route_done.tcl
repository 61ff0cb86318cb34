# After detailed routing

set flow_scripts [file dirname [info script]]
source $flow_scripts/supplies.tcl

# Return the held clock nets to the routed netlist
source $flow_scripts/clock_held_route.tcl
release_held_routes
