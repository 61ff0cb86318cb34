# Clock trunk routed first

source [file join [file dirname [info script]] trunk_nets.tcl]

# Route the trunk nets alone, then the signals round the tracks that they took
# The clock layer range is not a hard limit: where met3 is full, the global router puts a clock
# net on met1 and met2 (62 met1 and met2 guides of clock_spine_1_net across the decoder core on
# route-14). The trunk is therefore routed first on an empty grid, and its route is kept. While
# the signals route, each trunk net holds two tracks on met3 and met4 along its route, the pitch
# of the trunk rule, with temporary obstructions that are removed before anything is written.
proc route_trunk_first {args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunk [trunk_nets]
  foreach net $trunk {
    set is_trunk($net) 1
  }

  # Route the trunk alone
  set held {}
  foreach net [$block getNets] {
    if {[info exists is_trunk($net)] || [$net isSpecial]} continue
    $net setSpecial
    lappend held $net
  }
  puts "Trunk route: [llength $trunk] trunk nets alone"
  suppress_message EST 26
  flow_global_route -verbose
  foreach net $held {
    $net clearSpecial
  }
  set trunk_segments [file join $::env(RESULTS_DIR) trunk_route.segments]
  write_global_route_segments $trunk_segments

  # Count the trunk nets in each gcell of met3 and met4
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  array set trunk_count {}
  foreach net $trunk {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {met3 met4}} continue
      set box [$guide getBox]
      set first_x [grid_index $grid_x [$box xMin]]
      set last_x [grid_index $grid_x [expr {[$box xMax] - 1}]]
      set first_y [grid_index $grid_y [$box yMin]]
      set last_y [grid_index $grid_y [expr {[$box yMax] - 1}]]
      for {set i $first_x} {$i <= $last_x} {incr i} {
        for {set j $first_y} {$j <= $last_y} {incr j} {
          incr trunk_count($layer,$i,$j)
        }
      }
    }
  }

  # Hold the tracks of the trunk rule's pitch in those gcells
  foreach name {met3 met4} {
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    set rule_pitch [expr {$width + 2 * [$layer getSpacing] + $width / 2}]
    set tracks($name) [expr {int(ceil(double($rule_pitch) / [$layer getPitch]))}]
  }
  set obstructions {}
  foreach key [array names trunk_count] {
    lassign [split $key ,] name i j
    set x1 [lindex $grid_x $i]
    set x2 [lindex $grid_x [expr {$i + 1}]]
    set y1 [lindex $grid_y $j]
    set y2 [lindex $grid_y [expr {$j + 1}]]
    set layer [$tech findLayer $name]
    set half [expr {$trunk_count($key) * $tracks($name) * [$layer getPitch] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set middle [expr {($y1 + $y2) / 2}]
      set y1 [expr {max($y1, $middle - $half)}]
      set y2 [expr {min($y2, $middle + $half)}]
    } else {
      set middle [expr {($x1 + $x2) / 2}]
      set x1 [expr {max($x1, $middle - $half)}]
      set x2 [expr {min($x2, $middle + $half)}]
    }
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  puts "Trunk route: $tracks(met3) met3 and $tracks(met4) met4 tracks a trunk net held in\
    [llength $obstructions] gcells"

  # Route the signals round the held tracks
  foreach net $trunk {
    $net setSpecial
  }
  flow_global_route {*}$args
  foreach net $trunk {
    $net clearSpecial
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  unsuppress_message EST 26

  # Put the trunk's own route back beside the signals' and write every guide
  # Reading segments clears every route held in the session, so the file holds both sets.
  set signal_segments [file join $::env(RESULTS_DIR) signal_route.segments]
  write_global_route_segments $signal_segments
  set segments [file join $::env(RESULTS_DIR) global_route.segments]
  set output [open $segments w]
  foreach name [list $trunk_segments $signal_segments] {
    set input [open $name]
    fcopy $input $output
    close $input
  }
  close $output
  read_global_route_segments $segments
  flow_global_route -start_incremental
  flow_global_route -end_incremental -allow_congestion
  puts "Trunk route: trunk routes restored"
}

proc grid_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Leave incremental calls, which the repair steps make, to the global router itself
if {[info procs flow_global_route] eq ""} {
  rename global_route flow_global_route
  proc global_route {args} {
    if {[lsearch -regexp $args {^-(start|end)_incremental$}] >= 0} {
      flow_global_route {*}$args
    } else {
      route_trunk_first {*}$args
    }
  }
}
