# Macro placement and pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO)
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Find the memories by master and hierarchy
proc find_macros {block master_name pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![string match $pattern [$inst getName]]} {
      utl::error FLW 911 "[$inst getName] is a $master_name outside $pattern"
    }
    lappend found [$inst getName]
  }
  if {[llength $found] != $count} {
    utl::error FLW 912 "found [llength $found] instances of $master_name, expected $count"
  }
  return [lsort -dictionary $found]
}

set state_macros [find_macros $block $::env(STATE_SRAM) $::env(STATE_SRAM_PATTERN) 6]
set channel_macros [find_macros $block $::env(CHANNEL_SRAM) $::env(CHANNEL_SRAM_PATTERN) 2]

# Return the bottom edge that puts a macro's top edge an offset above a line of the 6.9 um
# global-route grid, near a height
# The state macros' blockages on met1, met2 and met4 end 0.62 um below their top edge, where
# the read data pins are. At an offset of 0.8 um they reach 0.18 um into the gcell row above
# the line, the global router counts no vertical track on met2 or met4 in that row, and it took
# 12 read data nets along the macro edge to the channels and back, up to 400 um of guide for a
# 40 um net (grt-e1, on route-14's tree). At 0.6 um the row above the line is clear, and no read
# data net runs more than 100 um over its span (grt-e2). The channel macros keep 0.8 um.
proc macro_bottom {top height offset} {
  set step [expr {round(($top - $offset) / 6.9)}]
  return [expr {$step * 6.9 + $offset - $height}]
}

proc snap_to_site {x left site_width} {
  return [expr {$left + round(($x - $left) / $site_width) * $site_width}]
}

proc master_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place the state row along the south edge
# Write ports face the 40 um strip at the south edge and read ports face the decoder core.
lassign [master_size $block [lindex $state_macros 0]] state_width state_height
set state_bottom [macro_bottom [expr {$core_bottom + 40.0 + $state_height}] $state_height 0.6]
set west_shift [expr {[info exists ::env(MACRO_WEST_SHIFT)] ? $::env(MACRO_WEST_SHIFT) : 0.0}]
set x [expr {$core_left + 450.0 - $west_shift}]
foreach name $state_macros {
  set x [snap_to_site $x $core_left $site_width]
  place_macro -macro_name $name -location [list $x $state_bottom] -orientation R0 -exact
  set x [expr {$x + $state_width + 60.0}]
}
set state_top [expr {$state_bottom + $state_height}]
set state_right [expr {$x - 60.0}]

# Place the channel row at the east end of the north edge
# MX turns the write ports north to the input strip and the read ports south to the output path.
lassign [master_size $block [lindex $channel_macros 0]] channel_width channel_height
set channel_bottom [macro_bottom [expr {$core_top - 50.0}] $channel_height 0.8]
set channel_left [expr {$core_right - 30.0 - 2 * $channel_width - 60.0 - $west_shift}]
set x $channel_left
foreach name $channel_macros {
  set x [snap_to_site $x $core_left $site_width]
  place_macro -macro_name $name -location [list $x $channel_bottom] -orientation MX -exact
  set x [expr {$x + $channel_width + 60.0}]
}

if {$channel_bottom - $state_top < 2 * $halo + 14.0} {
  utl::error FLW 913 "the macro rows leave [expr {$channel_bottom - $state_top}] um between them"
}

# Keep logic out of the channels between macros
# The placer fills the channels with logic and global routing then overflows at their mouths.
foreach row [list $state_macros $channel_macros] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set x1 [expr {double([$west_box xMax]) / $dbu + $halo}]
    set x2 [expr {double([$east_box xMin]) / $dbu - $halo}]
    set y1 [expr {double([$west_box yMin]) / $dbu}]
    set y2 [expr {double([$west_box yMax]) / $dbu}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}

# Put the input stream on the north edge above the channel row
set input_pins [get_ports {in_*}]
set_io_pin_constraint -pin_names $input_pins -region top:$channel_left-[expr {$core_right - 30.0 - $west_shift}]

# Put the output stream on the south edge beside the state row
set output_pins [get_ports {out_*}]
set_io_pin_constraint -pin_names $output_pins -region bottom:[expr {$state_right + $halo}]-[expr {$core_right - $west_shift}]

# Put the register bus, resets and scan on the west edge
set height [expr {$core_top - $core_bottom}]
set scan_pins [get_ports {scan_*}]
set_io_pin_constraint -pin_names $scan_pins \
  -region left:[expr {$core_bottom + 0.05 * $height}]-[expr {$core_bottom + 0.25 * $height}]
set bus_pins [get_ports {h*}]
set_io_pin_constraint -pin_names $bus_pins \
  -region left:[expr {$core_bottom + 0.30 * $height}]-[expr {$core_bottom + 0.60 * $height}]

# Put core_clk at the height of the decoder core
set clock_height [expr {($state_top + $halo + $core_top) / 2.0}]
set_io_pin_constraint -pin_names [get_ports core_clk] \
  -region left:[expr {$clock_height - 2.0}]-[expr {$clock_height + 2.0}]
set_io_pin_constraint -pin_names [get_ports core_rst_n] \
  -region left:[expr {$clock_height + 10.0}]-[expr {$clock_height + 30.0}]

# Fence the output stage into the south-east corner, beside its pins
# Its status counters feed the status crossing at the west end, and placement pulled them there,
# so the output stage's clock gate got a copy 3.5 mm from the logic of its enable, and that gating
# check failed setup by 1.80 ns (signoff-5). The counters now stay with the stage and send their
# values west over plain register paths. Cells on a signal net of a macro pin stay out of the
# fence, since the macro registers are moved to their pins after global placement.
# A strip of 30 um along the south edge stays outside the fence for the output ports' buffers,
# which join no group.
set fence_left [expr {$state_right + $halo + 5.0}]
set fence_bottom [expr {$core_bottom + 30.0}]
set fence_top [expr {$channel_bottom - $halo - 5.0}]
set fence [odb::dbRegion_create $block output_stage]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {[$core xMax] - round($west_shift * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $fence output_stage]
set fenced 0
foreach inst [$block getInsts] {
  if {![string match u_output/* [$inst getName]]} continue
  set at_macro 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [[$other getMTerm] getSigType] eq "SIGNAL"} {
        set at_macro 1
      }
    }
  }
  if {!$at_macro} {
    $group addInst $inst
    incr fenced
  }
}
puts [format "Output stage fence: %d cells in x %.0f to %.0f um, y %.0f to %.0f um" $fenced \
  $fence_left [expr {$core_right - $west_shift}] $fence_bottom $fence_top]
