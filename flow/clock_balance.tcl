# Clock branch balancing

# Return the latest clock arrival at the sinks below a net
proc branch_latency {net} {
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

# Put a clkbuf_8 ahead of a branch's driver
# The stage goes on the driver's clock input, so that a clock gate is clocked as late as its
# registers and its enable keeps the whole period. Stages are spread along the line from the
# tap to the driver, since stages stacked at one place overflowed global routing there.
proc delay_stage {name fraction} {
  set block [ord::get_db_block]
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  delay_ahead $input ${name}_delay $fraction
}

# Put a clkbuf_8 ahead of a pin, a fraction of the way from its net's driver
proc delay_ahead {iterm prefix fraction} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] \
              ${prefix}_$index]
  lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] from_x from_y
  lassign [$iterm getAvgXY] found to_x to_y
  $inst setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
    [expr {int($from_y + $fraction * ($to_y - $from_y))}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm X] connect $output
}

# Delay the early branches of each clock
# The local trees differ in depth with their sink counts, so every branch but the latest gets
# clkbuf_8 stages ahead of its driver, about 0.25 ns each at the slow corner. The target is the
# latest branch of the first round. Taking the latest of each round instead chased the stages of
# the round before, and raised the insertion delay by 0.27 ns in three rounds. The core clock
# comes last, so that its target serves the SRAM pins below.
set stage_ns 0.25
foreach branch_nets [list $::bus_branch_nets $::clock_branch_nets] {
  set target ""
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set latency [dict create]
    foreach name $branch_nets {
      dict set latency $name [branch_latency [get_nets $name]]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $latency]]
    }
    set added 0
    foreach name $branch_nets {
      set stages [expr {int(([dict get $latency $name] - $target) / -$stage_ns + 0.3)}]
      puts [format "Clock balance round %d: %s at %.3f ns, %d stages" $round $name \
              [dict get $latency $name] $stages]
      for {set stage 0} {$stage < $stages} {incr stage} {
        delay_stage $name [expr {1.0 / ($stages + 1 - $stage)}]
        incr added
      }
    }
    if {$added == 0} break
  }
}

# Delay the SRAM clock pins to the registers' arrival
# The tree builder drives macro pins from their own shallow subtree, so they arrive up to 2.5 ns
# before the registers that face them.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins $iterm
    }
  }
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach iterm $macro_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    set stages [expr {int(($arrival - $target) / -$stage_ns)}]
    puts [format "Clock balance round %d: %s at %.3f ns, %d stages" $round [get_full_name $pin] \
            $arrival $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
      delay_ahead $iterm [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_delay \
        [expr {1.0 / ($stages + 1 - $stage)}]
      incr added
    }
  }
  if {$added == 0} break
}
