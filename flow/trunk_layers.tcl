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
# gcell, where the net's pins and their via stacks are, stay as they are. The detailed router needs
# the guides of a net connected, so at each end of a lifted run, and in each of its gcells that
# another guide of the net overlaps, one-gcell guides on the run's own layer and the layer above
# it join the lifted run to the rest.
proc lift_trunk_guides {where} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set gcell [$block getGCellTileSize]
  set found [trunk_low_guides]
  report_trunk_low_guides "$where, before the lift" $found
  set lifted 0
  set bridges 0
  foreach item $found {
    set net [lindex $item 0]
    set runs {}
    set others {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      if {($name eq "met1" || $name eq "met2") && max([$box dx], [$box dy]) > $gcell} {
        lappend runs $guide
      } else {
        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach guide $runs {
      set box [$guide getBox]
      lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide $runs {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      set above [$tech findRoutingLayer [expr {$level + 1}]]
      set upper [$tech findRoutingLayer [expr {$level + 2}]]
      set box [$guide getBox]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set own [list $x0 $y0 $x1 $y1]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set congested [$guide isCongested]
      set cells {}
      if {$horizontal} {
        for {set x $x0} {$x < $x1} {incr x $gcell} {
          lappend cells [list $x $y0 [expr {min($x + $gcell, $x1)}] $y1]
        }
      } else {
        for {set y $y0} {$y < $y1} {incr y $gcell} {
          lappend cells [list $x0 $y $x1 [expr {min($y + $gcell, $y1)}]]
        }
      }
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      incr lifted
      set last [expr {[llength $cells] - 1}]
      for {set i 0} {$i <= $last} {incr i} {
        set cell [lindex $cells $i]
        set joined [expr {$i == 0 || $i == $last}]
        if {!$joined} {
          foreach other $others {
            if {$other eq $own} continue
            if {[lindex $other 0] < [lindex $cell 2] && [lindex $other 2] > [lindex $cell 0]
                && [lindex $other 1] < [lindex $cell 3] && [lindex $other 3] > [lindex $cell 1]} {
              set joined 1
              break
            }
          }
        }
        if {$joined} {
          lassign $cell cx0 cy0 cx1 cy1
          odb::dbGuide_create $net $layer $above [odb::new_Rect $cx0 $cy0 $cx1 $cy1] $congested
          odb::dbGuide_create $net $above $upper [odb::new_Rect $cx0 $cy0 $cx1 $cy1] $congested
          incr bridges
        }
      }
    }
  }
  set left [trunk_low_guides]
  puts "Trunk layers, $where: $lifted guides of [llength $found] nets lifted to met3 and met4, joined in $bridges gcells"
  report_trunk_low_guides "$where, after the lift" $left
  if {[llength $left] > 0} {
    error "trunk layers: [llength $left] trunk nets keep met1 or met2 guides beyond one gcell"
  }
  return $lifted
}
