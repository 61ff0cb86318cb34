# Port stage report
#
# For every signal port: the distance from its pin to the cell on the port's net (the last stage of
# an output, the farthest load of an input), and the slew at the port or at that load, at the slow
# corner in function mode. Each interface's three worst outputs are listed with their margin to the
# constraints' slew limit, so that a port that passes by placement noise shows before it fails.
# The report fails when an output's last stage stands more than PORT_STAGE_REACH um (50 by
# default, with PORT_REACH_SLACK um for legalization, 10 by default) from its pin
# (flow/port_stages.tcl), or when a view, the database, the parasitics or a port's driver is
# missing. It judges no slew: the limit is sign-off's (electrical).

set odb_file $::env(PORT_ODB)
set kit $::env(KIT_DIR)
set spef_file [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
set reach [expr {[info exists ::env(PORT_STAGE_REACH)] ? $::env(PORT_STAGE_REACH) : 50.0}]
set slack [expr {[info exists ::env(PORT_REACH_SLACK)] ? $::env(PORT_REACH_SLACK) : 10.0}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lib [list sky130_fd_sc_hd__ss_100C_1v60 sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C \
               sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C] {
  if {![file exists $kit/$lib.lib]} {
    fail "missing view $kit/$lib.lib"
    exit 1
  }
  read_liberty $kit/$lib.lib
}
if {![file exists $odb_file]} {
  fail "missing database $odb_file"
  exit 1
}
read_db $odb_file
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "missing parasitics $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  # Global-route estimates with the flow's slow-corner layer values
  set ::rc_corner slow
  foreach command {set_layer_rc set_wire_rc} {
    rename $command kit_$command
    proc $command {args} [string map [list COMMAND kit_$command] {
      set index [lsearch -exact $args -corner]
      if {$index < 0} {
        COMMAND {*}$args
      } elseif {[lindex $args [expr {$index + 1}]] eq $::rc_corner} {
        COMMAND {*}[lreplace $args $index [expr {$index + 1}]]
      }
    }]
  }
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  if {![grt::have_routes]} {
    fail "no global route and no parasitics for $odb_file"
    exit 1
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from global route"
}
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc

# The slew limit that the constraints set on the design
set limit ""
set file [open $::env(PROJECT_ROOT)/constraints/func.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    set limit $value
  }
}
close $file
if {$limit eq ""} {
  fail "no set_max_transition on the design in constraints/func.sdc"
  exit 1
}
puts "port report: corner ss, mode func, parasitics $parasitics, slew limit $limit ns, reach $reach um"

proc interface {name} {
  foreach {prefix label} {in_ "input stream" out_ "output stream" scan_ scan h "register bus"} {
    if {[string match ${prefix}* $name]} {
      return $label
    }
  }
  return other
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks [list core_clk hclk]
set outputs [dict create]
set inputs [dict create]
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in $clocks} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$name has no net"
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set port [get_ports $name]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "$name has no driver"
      continue
    }
    lassign [centre [$driver getInst]] x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / $dbu}]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    dict lappend outputs [interface $name] [list $slew $name $distance [$driver getInst]]
    if {$distance > $reach + $slack} {
      fail [format "%s: last stage %s %.0f um from its pin" $name [[$driver getInst] getName] $distance]
    }
  } else {
    set far 0.0
    set far_pin ""
    foreach iterm [$net getITerms] {
      if {[regexp {__diode} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [centre [$iterm getInst]] x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / $dbu}]
      if {$distance >= $far} {
        set far $distance
        set far_pin $iterm
      }
    }
    if {$far_pin eq ""} continue
    set pin [get_pins [[$far_pin getInst] getName]/[[$far_pin getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict lappend inputs [interface $name] [list $slew $name $far [$far_pin getInst]]
  }
  incr counted
}
if {$counted == 0} {
  fail "no signal ports read"
}

foreach {kind table} [list outputs $outputs inputs $inputs] {
  dict for {label rows} $table {
    set rows [lsort -real -decreasing -index 0 $rows]
    set far [lindex [lsort -real -decreasing -index 2 $rows] 0]
    puts [format "%s %s: %d ports, farthest stage %.0f um (%s)" $label $kind [llength $rows] \
            [lindex $far 2] [lindex $far 1]]
    foreach row [lrange $rows 0 2] {
      lassign $row slew name distance inst
      puts [format "  %-16s slew %.3f ns, margin %.3f ns, stage %s at %.0f um" $name $slew \
              [expr {$limit - $slew}] [$inst getName] $distance]
    }
  }
}

if {$failures > 0} {
  puts "port report: FAIL, $failures problems"
  exit 1
}
puts "port report: PASS"
