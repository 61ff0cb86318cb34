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

# Give the trunk its rule for detailed routing
# With the rule on during global routing, the router met overflow in gcells cut by the macros'
# edges, where no wider route helps, and then took the rule off one clock net a pass, each pass
# of six minutes, for over an hour. The global route keeps clock nets on met3 and met4 where met3
# has room, and the detailed router widens and spaces the trunk nets by the rule.
source $flow_scripts/trunk_rule.tcl

# Report the clock trunk nets that the global route took the long way
source $flow_scripts/clock_detours.tcl
report_clock_detours "global route"
