# Post-route electrical ECO

set flow_scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $flow_scripts/supplies.tcl
set_propagated_clock [all_clocks]

# Return every net's pins with their cells' masters, locations and orientations
proc eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Return every placed cell's master
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts [format "ECO %s: %d slew and %d capacitance violations" $label \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Return the nets whose wire has a path of one point without a via
# Such a path is a segment that the router dropped when it wrote the wire back, so the net is open.
proc eco_open_wires {} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    set points -1
    set shapes 0
    set opcode [$decoder next]
    while {1} {
      if {$opcode <= 3 || $opcode == 12} {
        if {$points == 1 && $shapes == 0} {
          lappend nets [$net getName]
          break
        }
        if {$opcode == 12} break
        set points 0
        set shapes 0
      } elseif {$opcode == 4 || $opcode == 5} {
        incr points
      } elseif {$opcode >= 6 && $opcode <= 8} {
        incr shapes
      }
      set opcode [$decoder next]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $nets
}

# Read the routed wires' parasitics
# flow/eco_extract.tcl wrote them in a session of its own, since extraction reorders the wires.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt_$corner.spef
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
eco_report "before"

set nets_before [eco_net_signatures]
set masters_before [eco_masters]

# Let global routing follow the nets that the edits touch, on its layers and adjustments
source $flow_scripts/route_setup.tcl
global_route -start_incremental

# Repair slew and capacitance with the scan controls free, so that their trees are repaired too
# Delay cells stay out, so that the SRAM address pins that hold repair left behind delay cells get
# a buffer after the delay cell rather than a bigger delay cell.
set scan_controls [get_ports {scan_en scan_mode}]
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
unset_case_analysis $scan_controls
set_dont_use $delay_cells
repair_design_helper
unset_dont_use $delay_cells
set_case_analysis 0 $scan_controls
eco_report "after slew repair"

# Repair hold in function mode and with the chains shifting
# Sign-off holds scan_en and scan_mode at 0 in function mode and at 1 in shift mode.
repair_timing_helper -hold
set_case_analysis 1 $scan_controls
repair_timing_helper -hold
set_case_analysis 0 $scan_controls

# Repair setup only where the edits made it negative
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  set ::env(SETUP_SLACK_MARGIN) 0
  repair_timing_helper -setup
}

# Repair the slew of delay cells that hold repair put in front of SRAM pins
unset_case_analysis $scan_controls
set_dont_use $delay_cells
repair_design_helper
unset_dont_use $delay_cells
set_case_analysis 0 $scan_controls
eco_report "after timing repair"

# Legalize the new and resized cells around the others
set masters_after [eco_masters]
set locked {}
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters_before $name] && \
        [dict get $masters_before $name] eq [dict get $masters_after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
puts [format "ECO: %d cells held in place, %d new or resized" [llength $locked] $changed]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Remove the wires of every net whose pins changed or moved
set nets_after [eco_net_signatures]
set rerouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  lappend rerouted $net
}
puts "ECO: [llength $rerouted] nets changed"

# Remove the wires of nets that stopped an earlier try of this stage
# The list holds the nets of DRT-1010 and DRT-1231 messages from the earlier logs.
if {[info exists ::env(ECO_RETRY_NETS)] && [file exists $::env(ECO_RETRY_NETS)]} {
  set file [open $::env(ECO_RETRY_NETS)]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} {
      puts "ECO: no net for $name from an earlier try"
      continue
    }
    lappend rerouted $net
  }
  puts "ECO: [llength $names] nets from earlier tries"
}

# Route the clock nets with a non-default rule again too
# On eco-2 a detailed route in a fresh session wrote 241 of these nets back with
# segments missing (core_clk's port segment among them), and copying the old wires back then
# shorted them to the nets routed in the gaps. Their wires are removed, so that the router lays
# them whole along their guides.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    lappend rerouted $net
  }
}

set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $rerouted] nets to route again"

# Route the changed nets
global_route -end_incremental -allow_congestion
set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
                          -output_maze $::env(RESULTS_DIR)/maze_eco.log] \
                  $route_args -verbose 1 -drc_report_iter_step 5]
log_cmd detailed_route {*}$route_args

# Repair antennas that the new wires broke
# Each round inserts diodes and routes again, and a rerouted long net can break the rule anew.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: design has unrouted nets"
}

# Stop on wires with a dropped segment
set open_nets [eco_open_wires]
if {[llength $open_nets] > 0} {
  error "ECO: [llength $open_nets] nets have a dropped wire segment, [lrange $open_nets 0 9]"
}

report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
