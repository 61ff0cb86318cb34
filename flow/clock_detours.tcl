# Clock nets that the global router took the long way

source [file join [file dirname [info script]] trunk_nets.tcl]

# Length of a rectilinear spanning tree over a net's pins, in um
# It is at least a Steiner tree's length and at most 1.5 times it, so a route well beyond it has
# gone round something.
proc clock_net_spanning_length {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set joined [lrepeat $count 0]
  set distance [lrepeat $count 1e30]
  lset distance 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    set best_distance 1e30
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i] && [lindex $distance $i] < $best_distance} {
        set best $i
        set best_distance [lindex $distance $i]
      }
    }
    lset joined $best 1
    set total [expr {$total + $best_distance}]
    lassign [lindex $points $best] best_x best_y
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $joined $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $best_x) + abs($y - $best_y)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
      }
    }
  }
  return [expr {$total / $units}]
}

# Global-route length of a net from its guides, in um
# Each guide covers a run of gcells on one layer; the route runs between the centres of its first
# and last gcell.
proc clock_net_guide_length {net} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set total [expr {$total + max(0, [$box dx] - $step_x) + max(0, [$box dy] - $step_y)}]
  }
  return [expr {double($total) / $units}]
}

# Trunk nets that can be held: not a port's net, not a clock gate's, not a tap net or a balancing
# stage's, which the clock rebalance edits, and not one that feeds an SRAM clock pin, ahead of which
# it puts stages
proc clock_detour_candidates {} {
  set candidates {}
  foreach net [trunk_nets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    if {[regexp {^(bus_)?clock_tap_} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {_delay_[0-9]+$} [[$driver getInst] getName]]} continue
    set eligible 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {clkp_} [$master getName]] || [$master isBlock]} {
        set eligible 0
      }
    }
    if {$eligible} {
      lappend candidates $net
    }
  }
  return $candidates
}

# Nets among the given ones whose global route is longer than ratio times the spanning tree plus
# margin um: a list of {net spanning route}
proc clock_detours {nets ratio margin} {
  set detours {}
  foreach net $nets {
    set spanning [clock_net_spanning_length $net]
    set route [clock_net_guide_length $net]
    if {$route > $ratio * $spanning + $margin} {
      lappend detours [list $net $spanning $route]
    }
  }
  return $detours
}

# Report every clock trunk net's detour after a global route
proc report_clock_detours {stage} {
  set ratio [clock_detour_setting CLOCK_DETOUR_RATIO 1.25]
  set margin [clock_detour_setting CLOCK_DETOUR_MARGIN 50]
  set nets {}
  foreach net [trunk_nets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  set detours [clock_detours $nets $ratio $margin]
  foreach detour $detours {
    lassign $detour net spanning route
    puts [format "Clock detours: %s %s routed %.0f um over a %.0f um spanning tree" \
      $stage [$net getName] $route $spanning]
  }
  puts "Clock detours: $stage [llength $detours] of [llength $nets] routed clock trunk nets beyond\
    $ratio times their spanning tree and $margin um"
  return $detours
}

proc clock_detour_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
