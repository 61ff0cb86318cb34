# Clock tree report

# Settings
set odb_file $::env(CLOCK_ODB)
set mode $::env(CLOCK_MODE)
set role $::env(CLOCK_ROLE)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set kit $::env(KIT_DIR)
set insertion_limit 3.5
set skew_limit 0.6
set slew_limit 0.5
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Read the corner's views
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95} $role]
foreach lib [list $cell_lib sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C \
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

# Read parasitics, or estimate them from placement
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "missing parasitics $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "extracted"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)} {
  # Global-route estimates read trees later than extraction, so they only compare trees
  # The flow's layer values are given per corner, and this session has one corner, so only the
  # role's lines are applied. The typical role keeps the platform's values.
  set ::rc_corner [dict get {slow slow typical none fast fast} $role]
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

  # Load held clock nets with their extracted capacitance
  # They stay special wiring until detailed routing, so the global route holds none of their
  # wire, and their guides stop its loading (mergeSegments). Their met3 wire's resistance costs
  # under 10 ps on a 1.2 mm spine net, so a lumped load stands for it.
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      $net clearGuides
      $net clearSpecial
      # The flow keeps a held net's wiring apart from it until release (flow/clock_held_route.tcl);
      # this session writes nothing, so the wiring is put back for extraction
      set stash [odb::dbIntProperty_find $net held_wire]
      if {$stash ne "NULL" && [$net getWire] eq "NULL"} {
        [odb::dbWire_getWire [ord::get_db_block] [$stash getValue]] attach $net
      }
      lappend held $net
    }
  }
  set held_load [dict create]
  if {[llength $held] > 0} {
    set rules [dict get {slow max typical nom fast min} $role]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file \
      $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    set spef_file [file join [file dirname $odb_file] held_${role}.spef]
    write_spef $spef_file
    set file [open $spef_file]
    set text [read $file]
    close $file
    file delete $spef_file
    set names [dict create]
    foreach {match index name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $text] {
      dict set names $index $name
    }
    foreach {match index total} [regexp -all -line -inline {^\*D_NET \*(\d+) ([0-9.eE+-]+)} $text] {
      dict set held_load [dict get $names $index] $total
    }
    foreach net $held {
      $net setSpecial
      if {![dict exists $held_load [$net getName]]} {
        fail "held net [$net getName] has no extracted wire"
      }
    }
  }
  if {![grt::have_routes]} {
    fail "no global route in $odb_file"
    exit 1
  }
  estimate_parasitics -global_routing
  dict for {name load} $held_load {
    set_load $load [get_nets $name]
    puts [format "clock tree report: %s held, %.3f pF of extracted wire" $name $load]
  }
  set parasitics "estimated from global route"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Read the mode's constraints with the tree built
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$mode.sdc
puts "clock tree report: mode $mode, corner $role, parasitics $parasitics"

# Collect each clock's tree from its port
# Buffers and inverters pass the clock at A, clock gates at CLK. Antenna diodes are left out, and
# every other load is a sink.
proc clock_tree {port} {
  set tree_pins {}
  set sinks {}
  set pending [get_nets $port]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[catch {get_property $pin lib_pin_name} port_name]} continue
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {__(clk)?(buf|inv)} $master] && $port_name eq "A"} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[regexp {clkp_} $master] && $port_name eq "CLK"} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[regexp {__diode} $master]} {
        continue
      } else {
        lappend sinks $pin
        continue
      }
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] > 0} {
        lappend pending $next
      }
    }
  }
  return [list $tree_pins $sinks]
}

# Report insertion delay and skew at the sinks, and slew at every pin of the tree
foreach clock {core_clk hclk} {
  lassign [clock_tree $clock] tree_pins sinks
  if {[llength $sinks] == 0} {
    fail "$clock: no sinks found"
    continue
  }
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early $late
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s: %d sinks, insertion delay %.3f ns (%s), earliest %.3f ns (%s), skew %.3f ns" \
    $clock [llength $sinks] [lindex $latest 0] [lindex $latest 1] \
    [lindex $earliest 0] [lindex $earliest 1] $skew]
  if {[lindex $latest 0] > $insertion_limit} {
    fail [format "%s: insertion delay %.3f ns over %.1f ns" $clock [lindex $latest 0] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s: skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }

  set worst_slew 0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$clock: no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        puts [format "  slew %.3f ns at %s" $slew [get_full_name $pin]]
      }
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: %d tree pins, worst slew %.3f ns (%s), %d over %.1f ns" \
    $clock [llength $tree_pins] $worst_slew $worst_pin $over $slew_limit]
  if {$over > 0} {
    fail "$clock: $over clock pins over the slew limit"
  }
}

# Give the verdict
if {$failures > 0} {
  puts "clock tree report: FAIL ($failures)"
  exit 1
}
puts "clock tree report: PASS"
