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
      # An SRAM clock pin is an end of its own, with its own stages (windowed rule only; release
      # 1.4's rule counted it in the branch above it)
      if {[rebalance_window] ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Earliest arrival at the registers below a net, through buffers and inverters
proc rebalance_branch_earliest {net} {
  set earliest ""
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
      if {[regexp {__diode} [get_property $cell ref_name]]} continue
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  return $earliest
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

# Earliest register below a branch end, or the SRAM pin itself
proc rebalance_end_earliest {end} {
  lassign $end clock chain iterm
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [rebalance_arrival $iterm]
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      set earliest [rebalance_branch_earliest [get_nets [[$out getNet] getName]]]
      if {$earliest eq ""} {
        error "clock rebalance: no register arrival below [rebalance_end_name $end]"
      }
      return $earliest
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

# The window of the windowed rule in ns, or "" for the rule of release 1.4, which aims each end at
# its latest register alone; the probe p3 ran with 0.40
proc rebalance_window {} {
  if {[info exists ::env(CLOCK_REBALANCE_WINDOW)] && $::env(CLOCK_REBALANCE_WINDOW) ne "" && \
        $::env(CLOCK_REBALANCE_WINDOW) ne "0"} {
    return $::env(CLOCK_REBALANCE_WINDOW)
  }
  return ""
}

# Whether one choice's key comes before another's, element by element
proc rebalance_before {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

# One round: read every end, set each clock's target, move stages. Returns the number of changes.
# With apply 0 it only reports.
# By default each end is aimed at its latest register alone, late first (CLOCK_REBALANCE_LATE) or
# by release 1.4's rule of the nearest number of stages. With
# CLOCK_REBALANCE_WINDOW set, each end is placed by its earliest register as well as its latest:
# its stages are chosen so that its latest register lies at most the tolerance after the clock's
# target and its earliest at most the window before it. Aimed at the latest register alone, a branch stayed
# up to 0.255 ns early with registers another 0.3 ns ahead of its latest, and on route-21 the
# input and channel registers of clock_branch_6_1 and clock_branch_4_1 set the skew (3.505 ns
# against the latest 4.281 ns at ss). Where no number of stages fits the window, the one that
# misses it least is taken, late before early, so that no end is made later than the tolerance
# to bring its earliest register in; then the one with fewest changes, then the one nearest the
# target. An SRAM clock pin below a branch is an end of its own and is not counted in the branch.
proc rebalance_round {round apply} {
  set stage_ns 0.27
  set tolerance 0.12
  set aim [expr {[info exists ::env(CLOCK_REBALANCE_AIM)] && $::env(CLOCK_REBALANCE_AIM) ne "" ? \
                   $::env(CLOCK_REBALANCE_AIM) : 0.10}]
  set window [rebalance_window]
  # Time the design first: reading an arrival before the timing graph is built stops the session
  report_worst_slack -max
  set ends [rebalance_ends]
  set rows {}
  set target [dict create]
  set all_delays {}
  foreach end $ends {
    lassign $end clock chain iterm
    set latency [rebalance_end_latency $end]
    set earliest [expr {$window eq "" ? $latency : [rebalance_end_earliest $end]}]
    set delays [rebalance_stage_delays $end]
    lappend all_delays {*}$delays
    set bare [expr {$latency - [tcl::mathop::+ 0.0 {*}$delays]}]
    lappend rows [list $end $latency $earliest $delays $bare]
    if {$clock ne "sram" && (![dict exists $target $clock] || $bare > [dict get $target $clock])} {
      dict set target $clock $bare
    }
  }
  set late_first [expr {[info exists ::env(CLOCK_REBALANCE_LATE)] && $::env(CLOCK_REBALANCE_LATE)}]
  if {$late_first && $window eq "" && [llength $all_delays] > 0} {
    set stage_ns [expr {[tcl::mathop::+ 0.0 {*}$all_delays] / [llength $all_delays]}]
  }
  foreach clock {core_clk hclk} {
    if {![dict exists $target $clock]} {
      error "clock rebalance: no branch of $clock found"
    }
  }
  dict set target sram [dict get $target core_clk]
  puts [format "Clock rebalance round %s: %d ends, target core_clk %.3f ns, hclk %.3f ns, window %s, stage %.3f ns%s" \
          $round [llength $ends] [dict get $target core_clk] [dict get $target hclk] \
          [expr {$window eq "" ? "none" : "$window ns"}] $stage_ns [expr {$late_first ? ", late first" : ""}]]
  set changes 0
  foreach row $rows {
    lassign $row end latency earliest delays bare
    lassign $end clock chain iterm
    set goal [dict get $target $clock]
    # Every choice: stages taken off the driver end, or stages put on, with the shift it gives
    set choices [list [list 0 0 0.0]]
    set saved 0.0
    for {set i [expr {[llength $delays] - 1}]} {$i >= 0} {incr i -1} {
      set saved [expr {$saved + [lindex $delays $i]}]
      lappend choices [list [expr {[llength $delays] - $i}] 0 [expr {-$saved}]]
    }
    for {set a 1} {$a <= 6} {incr a} {
      lappend choices [list 0 $a [expr {$a * $stage_ns}]]
    }
    set best ""
    if {$window eq "" && $late_first} {
      # Late first (CLOCK_REBALANCE_LATE): take off the fewest stages from the driver end that
      # bring the latest register within the tolerance after the target, or put on the most whole
      # stages, at the round's mean stage delay, that keep it there
      set excess [expr {$latency - $goal}]
      set remove 0
      set add 0
      if {$excess > $tolerance} {
        set saved 0.0
        for {set i [expr {[llength $delays] - 1}]} {$i >= 0 && $excess - $saved > $tolerance} {incr i -1} {
          set saved [expr {$saved + [lindex $delays $i]}]
          incr remove
        }
      } else {
        set add [expr {int(floor(($tolerance - $excess) / $stage_ns))}]
      }
      set best [list {} $remove $add]
      set choices {}
    } elseif {$window eq ""} {
      # Nearest whole stages: take off as many stages from the driver end as bring the latest
      # register nearest a goal CLOCK_REBALANCE_AIM before the target, or put on whole stages when it
      # is over half a stage early of that goal. A stage takes about 0.3 ns, so an end can be left up
      # to half a stage after its goal; aimed 0.1 ns early, none is left more than about 0.05 ns
      # after the target, the latest bare branch, which keeps no stage to take off.
      set excess [expr {$latency - $goal + $aim}]
      set remove 0
      set add 0
      if {$excess > $tolerance} {
        set saved 0.0
        set nearest [expr {abs($excess)}]
        for {set i [expr {[llength $delays] - 1}]} {$i >= 0} {incr i -1} {
          set saved [expr {$saved + [lindex $delays $i]}]
          if {abs($excess - $saved) < $nearest} {
            set nearest [expr {abs($excess - $saved)}]
            set remove [expr {[llength $delays] - $i}]
          }
        }
      } elseif {$excess < -$tolerance - 0.5 * $stage_ns} {
        set add [expr {int(-$excess / $stage_ns + 0.5)}]
      }
      set best [list {} $remove $add]
      set choices {}
    }
    foreach choice $choices {
      lassign $choice remove add shift
      set late [expr {$latency + $shift - $goal}]
      set early [expr {$goal - $window - ($earliest + $shift)}]
      set key [list [expr {round(1000.0 * max(0.0, $late - $tolerance))}] \
                 [expr {round(1000.0 * max(0.0, $early))}] [expr {$remove + $add}] [expr {abs($late)}]]
      if {$best eq "" || [rebalance_before $key [lindex $best 0]]} {
        set best [list $key $remove $add]
      }
    }
    lassign $best key remove add
    puts [format "Clock rebalance round %s: %s %s at %.3f ns, earliest %.3f ns, %d stages, bare %.3f ns: %s" \
            $round $clock [rebalance_end_name $end] $latency $earliest [llength $chain] $bare \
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

# Leaves of a clock: each buffer whose loads are all register or SRAM clock pins, with the
# arrivals at those pins
proc rebalance_leaves {port} {
  set leaves {}
  set pending [get_nets $port]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin lib_pin_name]
      if {!(([regexp {__(clk)?(buf|inv)_} $master] && $name eq "A") || ([regexp {clkp_} $master] && $name eq "CLK"))} {
        continue
      }
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {[llength $next] == 0} continue
      set arrivals {}
      set sinks {}
      set all_sinks 1
      foreach load [get_pins -quiet -of_objects $next -filter "direction == input"] {
        set load_master [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {__diode} $load_master]} continue
        if {[regexp {__(clk)?(buf|inv)_|clkp_} $load_master]} {
          set all_sinks 0
          continue
        }
        set arrival [get_property $load arrival_max_rise]
        if {![string is double -strict $arrival]} {
          error "clock rebalance: no arrival at [get_full_name $load]"
        }
        lappend arrivals $arrival
        lappend sinks [list $load $arrival]
      }
      if {$all_sinks && [llength $arrivals] > 0 && [regexp {__clkbuf_} $master]} {
        lappend leaves [list [sta::sta_to_db_inst [lindex $cell 0]] \
                          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      } else {
        # A register beside buffers on a net (a leaf that also feeds an SRAM pin's stages) is a
        # leaf of its own, entered by its pin
        foreach sink $sinks {
          lassign $sink load arrival
          set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
          if {[[$load_inst getMaster] isBlock]} continue
          lappend leaves [list [$load_inst findITerm [get_property $load lib_pin_name]] $arrival $arrival]
        }
        lappend pending $next
      }
    }
  }
  return $leaves
}

# Delay the early leaves of core_clk
# The branch rounds move whole branches, but below a branch driver the level-one buffers carry
# unequal loads, and the leaves on the lighter ones arrive first: on route-21 clock_branch_6_1's
# registers spread 0.306 ns and clock_branch_4_1's 0.3 ns at sign-off, with one to three registers
# on the earliest leaves. Each leaf whose earliest register is more than CLOCK_LEAF_WINDOW before
# the clock's latest register gets as many clkbuf_8 stages ahead of its input as bring it nearest
# that window, rounded up, without taking its own latest register past the clock's latest.
proc rebalance_leaf_round {apply} {
  set stage_ns 0.27
  set window $::env(CLOCK_LEAF_WINDOW)
  report_worst_slack -max
  set leaves [rebalance_leaves core_clk]
  set latest 0.0
  set earliest ""
  foreach leaf $leaves {
    lassign $leaf inst early late
    set latest [expr {max($latest, $late)}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  puts [format "Clock leaf round: %d leaves of core_clk, registers from %.3f to %.3f ns, window %.2f ns" \
          [llength $leaves] $earliest $latest $window]
  set changes 0
  set moved 0
  foreach leaf $leaves {
    lassign $leaf inst early late
    set deficit [expr {$latest - $window - $early}]
    # An entry is a leaf buffer, or the clock pin of a register that hangs beside buffers
    set is_pin [expr {[string match "*dbITerm*" $inst]}]
    if {$deficit <= 0.0} continue
    # A stage is put on for any deficit over 0.03 ns, since a leaf left short by up to half a
    # stage (0.135 ns) kept 92 of p1's 127 early leaves where they were
    set add [expr {min(int(ceil(($deficit - 0.03) / $stage_ns)), int(($latest - $late) / $stage_ns))}]
    if {$add < 0} {
      set add 0
    }
    set label [expr {$is_pin ? "[[$inst getInst] getName]/[[$inst getMTerm] getName]" : [$inst getName]}]
    puts [format "Clock leaf round: %s from %.3f to %.3f ns: %s" $label $early $late \
            [expr {$add > 0 ? "$add on" : "kept"}]]
    if {!$apply || $add == 0} continue
    if {$is_pin} {
      set input $inst
      set prefix "[regsub -all {[^A-Za-z0-9_]} [[$inst getInst] getName] _]_clock_delay"
    } else {
      set input [$inst findITerm A]
      set prefix "[[[$inst findITerm X] getNet] getName]_delay"
    }
    for {set i 0} {$i < $add} {incr i} {
      rebalance_add_stage $input $prefix [expr {1.0 / ($add + 1 - $i)}]
      incr changes
    }
    incr moved
  }
  puts "Clock leaf round: $changes stages ahead of $moved leaves"
  return $changes
}

# Rebalance in rounds, routing the changed nets again after each one
# The global router follows the edits only in incremental mode, so each round's edits come after
# it starts; a net destroyed before that stopped the router on its next start. The rounds go on
# until one changes nothing, at most CLOCK_REBALANCE_ROUNDS (three, as in release 1.4; p3 ran six):
# on p1 the target moved from 4.302 to 4.412 and 4.351 ns over three rounds, as the stages loaded
# their taps, and the final read still wanted three changes. With CLOCK_LEAF_WINDOW set (p3: 0.45)
# the early leaves of core_clk are then delayed once, and the changed nets routed again.
proc rebalance_clocks {rounds} {
  if {[info exists ::env(CLOCK_REBALANCE_ROUNDS)] && $::env(CLOCK_REBALANCE_ROUNDS) ne ""} {
    set rounds $::env(CLOCK_REBALANCE_ROUNDS)
  }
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
  if {[info exists ::env(CLOCK_LEAF_WINDOW)] && $::env(CLOCK_LEAF_WINDOW) ne "" && $::env(CLOCK_LEAF_WINDOW) ne "0"} {
    global_route -start_incremental
    set changes [rebalance_leaf_round 1]
    detailed_placement
    global_route -end_incremental -congestion_report_file \
      $::env(REPORTS_DIR)/congestion_clock_leaves.rpt
    estimate_parasitics -global_routing
    rebalance_leaf_round 0
    rebalance_round leaves 0
  }
}
