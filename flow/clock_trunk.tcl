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

# Drive a new net from a new buffer whose input is on the given net
proc trunk_buffer {name x y input_net} {
  global buffer_master
  set inst [clock_cell $buffer_master $name $x $y]
  [$inst findITerm A] connect $input_net
  set net [clock_net $name]
  [$inst findITerm X] connect $net
  return $net
}

# Sort the clock's sinks into the four columns of the strip
# Each clock gate and the ungated registers get one driver in every column that holds their sinks.
set columns 4
set column_width [expr {($core_east - $core_west) / $columns}]
proc column_of {iterm} {
  global core_west column_width columns
  lassign [$iterm getAvgXY] found x y
  set column [expr {int(($x / double([[ord::get_db_block] getDbUnitsPerMicron]) - $core_west) / $column_width)}]
  return [expr {min(max($column, 0), $columns - 1)}]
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
        dict lappend groups [list [$inst getName] [column_of $sink]] $sink
      }
    }
  } else {
    dict lappend groups [list ungated [column_of $iterm]] $iterm
  }
}

# Build the trunk from a root at the pin
# Stages of clkbuf_16 about 1 mm apart reach a tap at the centre of each column, so every tap is
# the same number of stages and the same wire length from the root.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set tap_y [expr {($core_south + $core_north) / 2.0}]
set middle [expr {($core_west + $core_east) / 2.0}]
set root_net [odb::dbNet_create $block core_clk_root]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set root [clock_cell $buffer_master clock_root [expr {$core_west + 2.0}] $pin_y]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root_net setSigType CLOCK
set stage1 [trunk_buffer clock_trunk_1 [expr {$core_west + $column_width}] $pin_y $root_net]

# Split at the middle into a driver for each half
# One clkbuf_16 driving both 1 mm halves gave a slew of 0.69 ns. The first stage drives the two
# split buffers directly, since a stage of its own at the middle added 0.3 ns and no distance.
set west_split [trunk_buffer clock_trunk_3w [expr {$middle - 10.0}] $tap_y $stage1]
set east_split [trunk_buffer clock_trunk_3e [expr {$middle + 10.0}] $tap_y $stage1]
set west_half [trunk_buffer clock_trunk_4w [expr {$core_west + $column_width}] $tap_y $west_split]
set east_half [trunk_buffer clock_trunk_4e [expr {$core_west + 3 * $column_width}] $tap_y $east_split]
set taps {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_west + ($column + 0.5) * $column_width}]
  lappend taps [trunk_buffer clock_tap_$column $x $tap_y \
                  [expr {$column < $columns / 2 ? $west_half : $east_half}]]
}

# With local trees, split each group into parts of at most CLOCK_GROUP_SINKS sinks
# Each part gets a driver of its own, labelled by its column and part, so that no local tree
# grows past two or three levels.
set local_trees [expr {[info exists ::env(CLOCK_LOCAL_TREES)] && $::env(CLOCK_LOCAL_TREES)}]
if {$local_trees} {
  source [file dirname [info script]]/clock_local_tree.tcl
  set parted [dict create]
  foreach key [dict keys $groups] {
    lassign $key name column
    set items {}
    foreach sink [dict get $groups $key] {
      lassign [$sink getAvgXY] found x y
      lappend items [list $x $y $sink]
    }
    set part 0
    foreach items [local_bisect $items $::env(CLOCK_GROUP_SINKS)] {
      dict set parted [list $name ${column}_$part $column] [lmap item $items {lindex $item 2}]
      incr part
    }
  }
  set groups $parted
}

# Place a driver for each group at its sinks' centre on its column's tap
# The largest column of each gate keeps the gate itself, and the others get clones of it.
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
  lassign $key name column
  set label $column
  if {[llength $key] == 3} {
    lassign $key name label column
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
  set tap [lindex $taps $column]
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
  puts [format "Clock branch %s: %d sinks in column %d" [$branch getName] [llength $sinks] $column]
}

# Build the local trees below the branches, and the bus clock's tree
if {$local_trees} {
  foreach name $::clock_branch_nets {
    local_tree $name
  }
  global_connect
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {hclk}"
} else {
  global_connect
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_branch_nets hclk}"
}
