# Clock trunk guides on met3 and met4
#
# The global router treats the clock layer range as a preference. Where it routes a trunk net with
# every other net in place (the stage's own route, the incremental routes after its repairs and the
# antenna rounds' routes of nets given diodes) it lays some of the net on met1 and met2, across
# gcells that hold no pin of it, and the detailed router then follows those guides below the trunk
# rule. lift_trunk_guides moves those runs to met3 and met4 in the guides themselves, just before
# detailed routing. Held nets, which are special wiring through detailed routing, are skipped.

source [file join [file dirname [file normalize [info script]]] trunk_nets.tcl]

# Trunk nets with a met1 or met2 guide longer than one gcell, as {net length_um} pairs
proc trunk_low_guides {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set gcell [$block getGCellTileSize]
  set found {}
  foreach net [trunk_nets] {
    if {[$net isSpecial]} continue
    set length 0
    foreach guide [$net getGuides] {
      if {[lsearch -exact {met1 met2} [[$guide getLayer] getName]] < 0} continue
      set box [$guide getBox]
      set span [expr {max([$box dx], [$box dy]) - $gcell}]
      if {$span > 0} {
        set length [expr {$length + $span}]
      }
    }
    if {$length > 0} {
      lappend found [list $net [expr {double($length) / $units}]]
    }
  }
  return $found
}

proc report_trunk_low_guides {where found} {
  set total 0.0
  foreach item $found {
    set total [expr {$total + [lindex $item 1]}]
  }
  puts [format "Trunk layers, %s: %d trunk nets with %.1f um of met1 and met2 guide beyond one gcell" \
          $where [llength $found] $total]
  foreach item [lsort -real -decreasing -index 1 $found] {
    puts [format "  %s %.1f um" [[lindex $item 0] getName] [lindex $item 1]]
  }
}

# Lift each trunk net's met1 and met2 guides longer than one gcell to met3 and met4
# The detailed router follows the guides: a run that the global route left on met1 (horizontal) is
# given to met3, the horizontal trunk layer, and one on met2 (vertical) to met4. Guides within one
# gcell, where the net's pins and their via stacks are, stay as they are, and each lifted run
# overlaps them and the net's met3 and met4 guides at its ends.
proc lift_trunk_guides {where} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set gcell [$block getGCellTileSize]
  set found [trunk_low_guides]
  report_trunk_low_guides "$where, before the lift" $found
  set lifted 0
  foreach item $found {
    set net [lindex $item 0]
    foreach guide [$net getGuides] {
      set name [[$guide getLayer] getName]
      if {$name ne "met1" && $name ne "met2"} continue
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) <= $gcell} continue
      set upper [$tech findRoutingLayer [expr {[[$guide getLayer] getRoutingLevel] + 2}]]
      set via [$guide getViaLayer]
      if {$via ne "NULL" && $via ne "" && [$via getRoutingLevel] > 0} {
        set via [$tech findRoutingLayer [expr {[$via getRoutingLevel] + 2}]]
      } else {
        set via $upper
      }
      set congested [$guide isCongested]
      set to_term [$guide isConnectedToTerm]
      set new [odb::dbGuide_create $net $upper $via $box $congested]
      $new setIsConnectedToTerm $to_term
      odb::dbGuide_destroy $guide
      incr lifted
    }
  }
  set left [trunk_low_guides]
  puts "Trunk layers, $where: $lifted guides of [llength $found] nets lifted to met3 and met4"
  report_trunk_low_guides "$where, after the lift" $left
  if {[llength $left] > 0} {
    error "trunk layers: [llength $left] trunk nets keep met1 or met2 guides beyond one gcell"
  }
  return $lifted
}
