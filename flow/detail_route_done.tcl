# After detailed routing

set flow_scripts [file dirname [info script]]

# Return the held clock nets to the routed netlist
source $flow_scripts/clock_held_route.tcl
release_held_routes

# Repair antennas on every net, the released clock nets among them
# The detailed-route stage's antenna rounds run while the held nets are special wiring, which the
# antenna check passes over, so they are checked and repaired here, in rounds of the same kind.
# Sign-off's antenna check judges what is left.
set rounds 0
while {[set antenna_nets [check_antennas]] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  incr rounds
  puts "Antenna repair after release: round $rounds, $antenna_nets nets over the rule"
  repair_antennas
  detailed_route {*}$::all_args
}
puts "Antenna repair after release: $antenna_nets nets over the rule after $rounds rounds"

# Connect the supplies of the cells that routing adds, its antenna diodes among them
source $flow_scripts/supplies.tcl
