# Clock trunk and tap drivers

# Share the outline and the buffer with the procedures below
# ORFS sources a hook inside a procedure, where plain variables are not global.
global core_west column_width columns buffer_master

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($units)}]
set core_east [expr {[$core xMax] / double($units)}]
set core_south [expr {[$core yMin] / double($units)}]
set core_north [expr {[$core yMax] / double($units)}]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Create a placed cell and a clock net
proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Drive a new net from a new buffer or inverter whose input is on the given net
proc trunk_stage {master name x y input_net} {
  set inst [clock_cell $master $name $x $y]
  [$inst findITerm A] connect $input_net
  set net [clock_net $name]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output connect $net
  return $net
}

proc trunk_buffer {name x y input_net} {
  global buffer_master
  return [trunk_stage $buffer_master $name $x $y $input_net]
}

# Sort the clock's sinks into the four columns of the strip, and by side of the state row
# Each clock gate and the ungated registers get one driver in every region that holds their
# sinks. The registers below the top edge of the state macros form regions of their own, since a
# branch across the 400 um macros needed a fourth level of long wire below its gate.
set columns 4
set column_width [expr {($core_east - $core_west) / $columns}]
proc column_of {iterm} {
  global core_west column_width columns
  lassign [$iterm getAvgXY] found x y
  set column [expr {int(($x / double([[ord::get_db_block] getDbUnitsPerMicron]) - $core_west) / $column_width)}]
  return [expr {min(max($column, 0), $columns - 1)}]
}

global state_top
set state_top $core_south
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] / $units < ($core_south + $core_north) / 2.0} {
    set state_top [expr {max($state_top, [$box yMax] / double($units))}]
  }
}
proc region_of {iterm} {
  global state_top
  lassign [$iterm getAvgXY] found x y
  set behind [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron]) < $state_top - 10.0}]
  return [expr {2 * [column_of $iterm] + $behind}]
}

set clock_net [[$block findBTerm core_clk] getNet]
set groups [dict create]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {clkp_} [[$inst getMaster] getName]]} {
    lappend gates $inst
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        dict lappend groups [list [$inst getName] [region_of $sink]] $sink
      }
    }
  } else {
    dict lappend groups [list ungated [region_of $iterm]] $iterm
  }
}

# Build the spine from a root at the pin
# The spine runs east along the middle of the core, with a clkinv_16 every 1.2 mm. Over the same
# wire an inverter stage takes about 0.4 ns at the slow corner and a clkbuf_16 stage 0.6 ns, and
# 1.2 mm of met3 as sign-off extracts it keeps the slew near 0.4 ns.
set spine_pitch 1200.0
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set tap_y [expr {($core_south + $core_north) / 2.0}]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set root [clock_cell $inverter_master clock_root [expr {$core_west + 2.0}] $pin_y]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
set spine [list [list $core_west $root_net 1]]
set last_tap [expr {$core_west + ($columns - 0.5) * $column_width}]
for {set stage 1} {$core_west + $stage * $spine_pitch + 200.0 < $last_tap} {incr stage} {
  lassign [lindex $spine end] x net inverted
  set x [expr {$core_west + $stage * $spine_pitch}]
  set next [trunk_stage $inverter_master clock_spine_$stage $x $tap_y $net]
  lappend spine [list $x $next [expr {!$inverted}]]
}

# Keep the flow from copying the trunk's inverters
# The tree stage's repair_clock_inverters gives every load of a clock inverter its own copy, which
# turned the root into two inverters behind a slew of 1.5 ns.
# global_connect skips untouchable cells, so the trunk gets its supplies first.
global_connect
set_dont_touch [get_cells {clock_root clock_spine_*}]

# With local trees, split each group into parts of at most CLOCK_GROUP_SINKS sinks
# Each part gets a driver of its own, labelled by its region and part, so that no local tree
# grows past two or three levels. A gate's parts are also held within CLOCK_GROUP_SPAN, so that
# a gate along an SRAM's pin edge gets a copy for each stretch of it.
set local_trees [expr {[info exists ::env(CLOCK_LOCAL_TREES)] && $::env(CLOCK_LOCAL_TREES)}]
if {$local_trees} {
  source [file dirname [info script]]/clock_local_tree.tcl
  set group_span [expr {[info exists ::env(CLOCK_GROUP_SPAN)] ? $::env(CLOCK_GROUP_SPAN) * $units : 0}]
  set parted [dict create]
  foreach key [dict keys $groups] {
    lassign $key name region
    set items {}
    foreach sink [dict get $groups $key] {
      lassign [$sink getAvgXY] found x y
      lappend items [list $x $y $sink]
    }
    set part 0
    foreach items [local_bisect $items $::env(CLOCK_GROUP_SINKS) [expr {$name eq "ungated" ? 0 : $group_span}]] {
      dict set parted [list $name ${region}_$part $region] [lmap item $items {lindex $item 2}]
      incr part
    }
  }
  set groups $parted
}

# Hang taps on the spine in each column, one set for each side of the state row
# A region's groups are split by x among ceil(groups / CLOCK_TAP_FANOUT) taps, each at the centre
# of its groups, and a single tap stands at the column's centre. Each tap takes the last spine net
# west of it. It is an inverter where that net is inverted and a buffer where it is not, so that
# every branch gets the clock in phase. The branches of the early taps are delayed after the tree
# (flow/clock_balance.tcl).
set tap_fanout [expr {[info exists ::env(CLOCK_TAP_FANOUT)] ? $::env(CLOCK_TAP_FANOUT) : 0}]
set region_groups [dict create]
foreach key [dict keys $groups] {
  set xs 0.0
  foreach sink [dict get $groups $key] {
    lassign [$sink getAvgXY] found x y
    set xs [expr {$xs + $x}]
  }
  dict lappend region_groups [lindex $key end] [list [expr {$xs / [llength [dict get $groups $key]] / $units}] $key]
}
set taps [dict create]
foreach region [lsort -integer [dict keys $region_groups]] {
  set members [lsort -real -index 0 [dict get $region_groups $region]]
  set count [llength $members]
  set tap_count [expr {$tap_fanout > 0 ? ($count + $tap_fanout - 1) / $tap_fanout : 1}]
  set column [expr {$region / 2}]
  for {set index 0} {$index < $tap_count} {incr index} {
    set chunk [lrange $members [expr {$index * $count / $tap_count}] [expr {($index + 1) * $count / $tap_count - 1}]]
    set x [expr {$core_west + ($column + 0.5) * $column_width}]
    if {$tap_count > 1} {
      set x [expr {[::tcl::mathop::+ {*}[lmap member $chunk {lindex $member 0}]] / [llength $chunk]}]
    }
    foreach stage $spine {
      lassign $stage start net inverted
      if {$start <= $x} {
        set feed $net
        set master [expr {$inverted ? $inverter_master : $buffer_master}]
      }
    }
    set name [expr {$region % 2 ? "clock_tap_${column}_behind" : "clock_tap_$column"}]
    if {$index > 0} {
      append name _$index
    }
    set tap [trunk_stage $master $name [expr {$x + 10.0 * ($region % 2)}] $tap_y $feed]
    foreach member $chunk {
      dict set taps [lindex $member 1] $tap
    }
  }
}
global_connect
set_dont_touch [get_cells {clock_tap_*}]

# Place a driver for each group at its sinks' centre on its region's tap
# The largest part of each gate keeps the gate itself, and the others get clones of it.
set ::clock_branch_nets {}
set gate_home [dict create]
foreach key [dict keys $groups] {
  lassign $key name label
  set count [llength [dict get $groups $key]]
  if {$name ne "ungated" && (![dict exists $gate_home $name] || \
        $count > [lindex [dict get $gate_home $name] 1])} {
    dict set gate_home $name [list $label $count]
  }
}
foreach key [lsort [dict keys $groups]] {
  lassign $key name region
  set label $region
  if {[llength $key] == 3} {
    lassign $key name label region
  }
  set sinks [dict get $groups $key]
  set xs 0.0
  set ys 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {$xs / [llength $sinks] / $units}]
  set y [expr {$ys / [llength $sinks] / $units}]
  set tap [dict get $taps $key]
  if {$name eq "ungated"} {
    set branch [trunk_buffer clock_branch_$label $x $y $tap]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $branch
    }
  } else {
    set gate [$block findInst $name]
    if {[lindex [dict get $gate_home $name] 0] eq $label} {
      [$gate findITerm CLK] connect $tap
      $gate setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
      set branch [[$gate findITerm GCLK] getNet]
    } else {
      set clone [clock_cell [$gate getMaster] ${name}_$label $x $y]
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect $tap
      set branch [clock_net [[[$gate findITerm GCLK] getNet] getName]_$label]
      [$clone findITerm GCLK] connect $branch
      foreach sink $sinks {
        $sink disconnect
        $sink connect $branch
      }
    }
  }
  lappend ::clock_branch_nets [$branch getName]
  puts [format "Clock branch %s: %d sinks in region %d" [$branch getName] [llength $sinks] $region]
}

# Build the bus clock's spine from its pin, with a branch in every column that holds its sinks
# The front end's registers lie by the pin and the status copies and read data registers about
# 3 mm east. The tree builder's root at their centre took the port net 1.8 mm east and the front
# end's branch back again, 1.05 ns after the mean of the port registers at ss (route-11). The
# spine runs 20 um north of the core clock's, and its branches are balanced after the tree.
set bus_net [[$block findBTerm hclk] getNet]
set bus_groups [dict create]
foreach iterm [$bus_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend bus_groups [column_of $iterm] $iterm
  }
}
foreach iterm [$bus_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set pin_box [[$block findBTerm hclk] getBBox]
set bus_pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set bus_spine_y [expr {$tap_y + 20.0}]
set bus_root_net [clock_net bus_clock_root_net]
set bus_root [clock_cell $inverter_master bus_clock_root [expr {$core_west + 2.0}] $bus_pin_y]
[$bus_root findITerm A] connect $bus_net
[$bus_root findITerm Y] connect $bus_root_net
set bus_spine [list [list $core_west $bus_root_net 1]]
set bus_last_tap [expr {$core_west + ([tcl::mathfunc::max {*}[dict keys $bus_groups]] + 0.5) * $column_width}]
for {set stage 1} {$core_west + $stage * $spine_pitch + 200.0 < $bus_last_tap} {incr stage} {
  lassign [lindex $bus_spine end] x net inverted
  set x [expr {$core_west + $stage * $spine_pitch}]
  set next [trunk_stage $inverter_master bus_clock_spine_$stage $x $bus_spine_y $net]
  lappend bus_spine [list $x $next [expr {!$inverted}]]
}

# Hang a tap on the bus clock's spine above each column's sinks, and a branch driver at them
set ::bus_branch_nets {}
foreach column [lsort -integer [dict keys $bus_groups]] {
  set sinks [dict get $bus_groups $column]
  set xs 0.0
  set ys 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set xs [expr {$xs + $sink_x}]
    set ys [expr {$ys + $sink_y}]
  }
  set x [expr {$xs / [llength $sinks] / $units}]
  set y [expr {$ys / [llength $sinks] / $units}]
  foreach stage $bus_spine {
    lassign $stage start net inverted
    if {$start <= $x} {
      set feed $net
      set master [expr {$inverted ? $inverter_master : $buffer_master}]
    }
  }
  set tap [trunk_stage $master bus_clock_tap_$column $x $bus_spine_y $feed]
  set branch [trunk_buffer bus_clock_branch_$column $x $y $tap]
  foreach sink $sinks {
    $sink connect $branch
  }
  lappend ::bus_branch_nets [$branch getName]
  puts [format "Bus clock branch %s: %d sinks in column %d" [$branch getName] [llength $sinks] $column]
}
global_connect
set_dont_touch [get_cells {bus_clock_root bus_clock_spine_* bus_clock_tap_*}]

# Build the local trees below the core clock's branches, and let the tree builder build the bus
# clock's below its branches
if {$local_trees} {
  foreach name $::clock_branch_nets {
    local_tree $name
  }
  global_connect
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::bus_branch_nets}"
} else {
  global_connect
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_branch_nets $::bus_branch_nets}"
}
