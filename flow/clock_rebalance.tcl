# Clock branch balancing again on global-route parasitics
#
# flow/clock_balance.tcl puts clkbuf_8 stages ahead of the early branches in the tree stage, from
# placement estimates. Two things leave those stages wrong once the nets are routed:
# - The estimates give every clock net the mean of met3 and met4 at 0.233 fF/um. The held spine
#   nets (flow/clock_held_route.tcl) extract at 0.111 fF/um, so the branches behind the spine
#   arrive up to 0.55 ns earlier at global route than the tree stage expected (xa).
# - Each round of the tree stage aims at the latest branch of its first round, and every stage that
#   it adds unloads its tap, so the branches all get earlier and the next round gives the latest
#   branch a stage of its own. On x1's tree every core_clk branch had at least one stage, so that
#   about 0.3 ns of the insertion delay was balancing that balanced nothing.
# Here each branch is read again, from its tap to its latest register, with global-route
# parasitics. The target of each clock is the latest branch with its stages taken out, so that the
# latest branch ends with none, as the specification's clock budget has it. Later branches lose
# stages from the driver end and earlier ones gain them, and the changed nets are routed again
# before the next round. SRAM clock pins are brought to core_clk's target, as in the tree stage.

# Latest arrival at the registers below a net, through buffers and inverters
proc rebalance_branch_latency {net} {
  set latest 0.0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {__(clk)?(buf|inv)_} [get_property $cell ref_name]]} {
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $next] > 0} {
          lappend pending $next
        }
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc rebalance_is_stage {inst} {
  return [expr {[regexp {_delay_[0-9]+$} [$inst getName]] && \
                  [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_8"}]
}

# A net's input pins other than antenna diodes
proc rebalance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc rebalance_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock rebalance: no arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Every branch end: {clock chain end_iterm}
# A branch starts on a tap net and runs through its stages to the branch driver's clock input; an
# SRAM clock pin's stages run back from the pin to the tree net that feeds them.
proc rebalance_ends {} {
  set block [ord::get_db_block]
  set ends {}
  foreach net [$block getNets] {
    if {![regexp {^(bus_)?clock_tap_[0-9]+(_behind)?_net$} [$net getName] -> bus]} continue
    set clock [expr {$bus ne "" ? "hclk" : "core_clk"}]
    foreach iterm [rebalance_loads $net] {
      set chain {}
      while {[rebalance_is_stage [$iterm getInst]]} {
        lappend chain [$iterm getInst]
        set next [rebalance_loads [[[$iterm getInst] findITerm X] getNet]]
        if {[llength $next] != 1} {
          error "clock rebalance: [[$iterm getInst] getName] drives [llength $next] loads"
        }
        set iterm [lindex $next 0]
      }
      lappend ends [list $clock $chain $iterm]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^clk[0-9]$} [[$iterm getMTerm] getName]]} continue
      set chain {}
      set net [$iterm getNet]
      while {[$net getFirstOutput] ne "NULL" && [rebalance_is_stage [[$net getFirstOutput] getInst]]} {
        set stage [[$net getFirstOutput] getInst]
        set chain [linsert $chain 0 $stage]
        set net [[$stage findITerm A] getNet]
      }
      lappend ends [list sram $chain $iterm]
    }
  }
  return $ends
}

proc rebalance_end_name {end} {
  lassign $end clock chain iterm
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival that a branch end stands for: its latest register, or the SRAM pin itself
proc rebalance_end_latency {end} {
  lassign $end clock chain iterm
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [rebalance_arrival $iterm]
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      return [rebalance_branch_latency [get_nets [[$out getNet] getName]]]
    }
  }
  error "clock rebalance: [rebalance_end_name $end] drives nothing"
}

# What each stage of a chain adds: from its input to the next stage's input or the end pin
proc rebalance_stage_delays {end} {
  lassign $end clock chain iterm
  set delays {}
  set pins {}
  foreach stage $chain {
    lappend pins [$stage findITerm A]
  }
  lappend pins $iterm
  for {set i 0} {$i < [llength $chain]} {incr i} {
    lappend delays [expr {[rebalance_arrival [lindex $pins [expr {$i + 1}]]] - \
                            [rebalance_arrival [lindex $pins $i]]}]
  }
  return $delays
}

# Take out a chain's last stage: its loads go to the stage's input net
proc rebalance_remove_stage {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $stage} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Put a clkbuf_8 ahead of a pin, a fraction of the way from its net's driver, as the tree stage does
# Its output net takes the suffix _net, as flow/unique_names.tcl gives the tree stage's nets: a
# net named as its driver stops the Verilog netlist from being read back (xb's sign-off stopped on
# u_c0/u_sram_clk0_delay_0 in its gate-level steps).
proc rebalance_add_stage {iterm prefix fraction} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL" || \
           [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] \
              ${prefix}_$index]
  lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] from_x from_y
  lassign [$iterm getAvgXY] found to_x to_y
  $inst setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
    [expr {int($from_y + $fraction * ($to_y - $from_y))}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_${index}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm X] connect $output
}

proc rebalance_prefix {end} {
  lassign $end clock chain iterm
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "[$inst getName]_[[$iterm getMTerm] getName]_delay"
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      return "[[$out getNet] getName]_delay"
    }
  }
  error "clock rebalance: [rebalance_end_name $end] drives nothing"
}

# One round: read every end, set each clock's target, move stages. Returns the number of changes.
# With apply 0 it only reports.
proc rebalance_round {round apply} {
  set stage_ns 0.27
  set tolerance 0.12
  # Time the design first: reading an arrival before the timing graph is built stops the session
  report_worst_slack -max
  set ends [rebalance_ends]
  set rows {}
  set target [dict create]
  foreach end $ends {
    lassign $end clock chain iterm
    set latency [rebalance_end_latency $end]
    set delays [rebalance_stage_delays $end]
    set bare [expr {$latency - [tcl::mathop::+ 0.0 {*}$delays]}]
    lappend rows [list $end $latency $delays $bare]
    if {$clock ne "sram" && (![dict exists $target $clock] || $bare > [dict get $target $clock])} {
      dict set target $clock $bare
    }
  }
  foreach clock {core_clk hclk} {
    if {![dict exists $target $clock]} {
      error "clock rebalance: no branch of $clock found"
    }
  }
  dict set target sram [dict get $target core_clk]
  puts [format "Clock rebalance round %s: %d ends, target core_clk %.3f ns, hclk %.3f ns" \
          $round [llength $ends] [dict get $target core_clk] [dict get $target hclk]]
  set changes 0
  foreach row $rows {
    lassign $row end latency delays bare
    lassign $end clock chain iterm
    set excess [expr {$latency - [dict get $target $clock]}]
    set remove 0
    set add 0
    if {$excess > $tolerance} {
      # Take off as many stages from the driver end as bring the branch nearest the target
      set saved 0.0
      set best [expr {abs($excess)}]
      for {set i [expr {[llength $delays] - 1}]} {$i >= 0} {incr i -1} {
        set saved [expr {$saved + [lindex $delays $i]}]
        if {abs($excess - $saved) < $best} {
          set best [expr {abs($excess - $saved)}]
          set remove [expr {[llength $delays] - $i}]
        }
      }
    } elseif {$excess < -$tolerance - 0.5 * $stage_ns} {
      set add [expr {int(-$excess / $stage_ns + 0.5)}]
    }
    puts [format "Clock rebalance round %s: %s %s at %.3f ns, %d stages, bare %.3f ns: %s" \
            $round $clock [rebalance_end_name $end] $latency [llength $chain] $bare \
            [expr {$remove > 0 ? "$remove off" : ($add > 0 ? "$add on" : "kept")}]]
    if {!$apply} continue
    for {set i 0} {$i < $remove} {incr i} {
      rebalance_remove_stage [lindex $chain end-$i]
      incr changes
    }
    set prefix [rebalance_prefix $end]
    for {set i 0} {$i < $add} {incr i} {
      rebalance_add_stage $iterm $prefix [expr {1.0 / ($add + 1 - $i)}]
      incr changes
    }
  }
  return $changes
}

# Rebalance in rounds, routing the changed nets again after each one
# The global router follows the edits only in incremental mode, so each round's edits come after
# it starts; a net destroyed before that stopped the router on its next start.
proc rebalance_clocks {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    set changes [rebalance_round $round 1]
    puts "Clock rebalance round $round: $changes stages taken out or put in"
    detailed_placement
    global_route -end_incremental -congestion_report_file \
      $::env(REPORTS_DIR)/congestion_clock_rebalance_$round.rpt
    estimate_parasitics -global_routing
    if {$changes == 0} break
  }
  rebalance_round final 0
}
