# Local clock trees below the branch drivers, by recursive bisection
#
# Used only with CLOCK_LOCAL_TREES = 1 (flow/config.mk), in place of the tree builder's local
# trees. flow/clock_trunk.tcl sources it and calls local_tree for each branch net. The sinks of each branch are halved along the wider side of their bounding box until
# each part holds at most CLOCK_LEAF_SINKS sinks within CLOCK_LEAF_SPAN um of width and height
# together, and a clkbuf_16 at the centre of each part drives it. The leaf buffers are grouped the same way, at most CLOCK_UPPER_FANOUT to a buffer,
# until the branch driver has that many loads or fewer. A clock gate drives one clkbuf_16 at the
# centre of its loads. So a branch of n sinks gets about log(n / leaf) / log(fanout) + 1 levels,
# where the builder gave up to six.

global local_leaf_sinks local_upper_fanout local_master
set local_leaf_sinks $::env(CLOCK_LEAF_SINKS)
set local_upper_fanout $::env(CLOCK_UPPER_FANOUT)
set local_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Split items {x y payload} into parts of at most cap items, halving along the wider side
# A part whose bounding box is wider and taller together than span (in database units) is
# halved too, down to one item, and so is a part that lies on both sides of one of the given
# macro boxes.
proc local_bisect {items cap {span 0} {macros {}}} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $cap && ($count == 1 || (($span <= 0 || $width + $height <= $span) && \
        ![local_straddles $items $macros]))} {
    return [list $items]
  }
  set parts [expr {max(($count + $cap - 1) / $cap, 2)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {int(round($count * double($parts / 2) / $parts))}]
  return [concat [local_bisect [lrange $sorted 0 [expr {$first - 1}]] $cap $span $macros] \
            [local_bisect [lrange $sorted $first end] $cap $span $macros]]
}

# Whether items lie on both sides of a macro box {xmin ymin xmax ymax}: some below it and some
# above it within its width, or some left of it and some right of it within its height, so that
# a net joining them runs round the macro
proc local_straddles {items macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    set below 0
    set above 0
    set left 0
    set right 0
    foreach item $items {
      lassign $item x y
      if {$x > $x0 && $x < $x1} {
        if {$y < $y0} {set below 1}
        if {$y > $y1} {set above 1}
      }
      if {$y > $y0 && $y < $y1} {
        if {$x < $x0} {set left 1}
        if {$x > $x1} {set right 1}
      }
    }
    if {($below && $above) || ($left && $right)} {
      return 1
    }
  }
  return 0
}

# Boxes of the block's macros, {xmin ymin xmax ymax} in database units
proc local_macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Hang each part of the items on a clkbuf_16 at its centre, and return the buffers' inputs
proc local_level {items cap prefix {span 0} {macros {}}} {
  global local_master
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach part [local_bisect $items $cap $span $macros] {
    set x 0.0
    set y 0.0
    foreach item $part {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {int($x / [llength $part])}]
    set y [expr {int($y / [llength $part])}]
    set name ${prefix}_$index
    incr index
    set inst [odb::dbInst_create $block $local_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $part {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list $x $y [$inst findITerm A]]
  }
  return $inputs
}

# Build the local tree of one branch net
proc local_tree {net_name} {
  global local_leaf_sinks local_upper_fanout
  set net [[ord::get_db_block] findNet $net_name]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $iterm]
    }
  }
  set sinks [llength $items]
  regsub -all {[^A-Za-z0-9_]} $net_name _ stem
  set span [expr {$::env(CLOCK_LEAF_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set items [local_level $items $local_leaf_sinks clock_local_${stem}_leaf $span]
  set levels 1

  # Hold each level's buffers within CLOCK_LEVEL_SPAN where that still halves the level
  set level_span 0
  if {[info exists ::env(CLOCK_LEVEL_SPAN)]} {
    set level_span [expr {$::env(CLOCK_LEVEL_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  # Keep each level's buffers on one side of every macro where that still halves the level
  # (CLOCK_LEVEL_MACROS): a level net with loads on both sides of a channel memory is routed round
  # its end.
  set level_macros {}
  if {[info exists ::env(CLOCK_LEVEL_MACROS)] && $::env(CLOCK_LEVEL_MACROS)} {
    set level_macros [local_macro_boxes]
  }
  while {[llength $items] > $local_upper_fanout} {
    set span $level_span
    if {$span > 0 && 2 * [llength [local_bisect $items $local_upper_fanout $span]] > [llength $items]} {
      set span 0
    }
    set macros $level_macros
    if {[llength $macros] > 0 && \
          2 * [llength [local_bisect $items $local_upper_fanout $span $macros]] > [llength $items]} {
      set macros {}
    }
    set items [local_level $items $local_upper_fanout clock_local_${stem}_level$levels $span $macros]
    incr levels
  }
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {clkp} [[$driver getMaster] getName]] && [llength $items] > 1} {
    set items [local_level $items [llength $items] clock_local_${stem}_root]
    incr levels
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }
  puts [format "Local clock tree %s: %d sinks, %d levels" $net_name $sinks $levels]
}
