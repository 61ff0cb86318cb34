# Output port stages
#
# Every output port's last stage stands within PORT_STAGE_REACH um of its pin, and the stages
# behind it are at most PORT_STAGE_SPAN um apart, so that no output net is long enough for its
# routed layer to decide its slew.
# On route-21 the timing-driven placement's repair had replaced the port buffers of 23 of the 32
# hrdata ports by a buf_12 about 1.9 mm east of the west edge, and the resize stage's repair split
# that net until its estimate met half the slew limit, which left the last buffer 0.9 to 1.45 mm
# from its pin. The router put most of those nets on met1, at 1.7 ohm/um against 0.24 on met3,
# beside the state SRAMs where met3 is full: hrdata[15] reached 0.838 ns at ss against the 1.0 ns
# limit, and hrdata[19], on met3 there, 0.418 ns, where xb routed it on met1 and read 1.181 ns.
# The output stream's ports kept their buffer, but placement pulled it 450 to 630 um from its pin
# on the south edge, towards the output stage's registers.
#
# This runs before the resize stage's repair, on the global placement, so that the repair sizes
# the new stages and detailed placement makes them legal. A stage inside a fence joins the fence's
# group when its driver is in it, and the stage at the pin stays in the edge strip outside the
# output stage's fence.

proc port_stage_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Centre of an instance in database units
proc port_stage_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point inside the core nearest a port's pin
proc port_stage_target {bterm core margin} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# A point at a given distance along the path that runs first along x, then along y
proc port_stage_along {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set leg [expr {abs($x1 - $x0)}]
  if {$distance <= $leg} {
    return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}] $y0]
  }
  set rest [expr {min($distance - $leg, abs($y1 - $y0))}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $rest}]]
}

# The group whose region holds a point, if the driver is in that group
proc port_stage_group {driver point} {
  set group [$driver getGroup]
  if {$group eq "NULL"} {
    return NULL
  }
  set region [$group getRegion]
  if {$region eq "NULL"} {
    return NULL
  }
  lassign $point x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $group
    }
  }
  return NULL
}

proc port_stages_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round([port_stage_env PORT_STAGE_REACH 50] * $dbu)}]
  set span [expr {round([port_stage_env PORT_STAGE_SPAN 400] * $dbu)}]
  set margin [expr {round(3 * $dbu)}]
  set repeater [[ord::get_db] findMaster [port_stage_env PORT_STAGE_REPEATER sky130_fd_sc_hd__buf_8]]
  set last_master [[ord::get_db] findMaster [port_stage_env PORT_STAGE_CELL sky130_fd_sc_hd__buf_4]]
  if {$repeater eq "NULL" || $last_master eq "NULL"} {
    error "port stages: buffer master not found"
  }
  set ports 0
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "port stages: output [$bterm getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set from [port_stage_centre $driver_inst]
    set to [port_stage_target $bterm $core $margin]
    set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    if {$distance <= $reach} continue

    # The driver and the net's other loads move to a net of their own, and the port keeps its net
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set inner [odb::dbNet_create $block port_stage_${name}_in]
    $inner setSigType SIGNAL
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set count [expr {max(1, int(ceil(double($distance) / $span)))}]
    set previous $inner
    for {set k 1} {$k <= $count} {incr k} {
      set master [expr {$k == $count ? $last_master : $repeater}]
      set point [port_stage_along $from $to [expr {double($distance) * $k / $count}]]
      set inst [odb::dbInst_create $block $master port_stage_${name}_$k]
      set x [expr {round([lindex $point 0] - [$master getWidth] / 2)}]
      set y [expr {round([lindex $point 1] - [$master getHeight] / 2)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set group [port_stage_group $driver_inst $point]
      if {$k < $count && $group ne "NULL"} {
        $group addInst $inst
      }
      [$inst findITerm A] connect $previous
      if {$k == $count} {
        [$inst findITerm X] connect $net
      } else {
        set previous [odb::dbNet_create $block port_stage_${name}_${k}_net]
        $previous setSigType SIGNAL
        [$inst findITerm X] connect $previous
      }
      incr added
    }
    incr ports
    puts [format "Port stages: %s %.0f um from %s, %d stages" [$bterm getName] \
      [expr {double($distance) / $dbu}] [$driver_inst getName] $count]
  }
  puts "Port stages: $added stages on $ports output ports"
}

if {[port_stage_env PORT_STAGES 1]} {
  port_stages_insert
} else {
  puts "Port stages: off"
}
