# Early clock for the syndrome array's read row registers
#
# Used where CLOCK_EARLY_SINKS names instance patterns (flow/config.mk); flow/clock_tree_done.tcl
# sources it after balancing. The read port's paths start at u_engine/u_control/read_row, whose
# bits select the multiplexers of the whole array through a buffer tree of five levels, and end at
# the array's unsatisfied registers below the decode clock gates. On route-15 those registers took
# their clock 0.40 ns before the read row registers (0.52 ns at global route), and the one setup miss
# of the block, -0.085 ns at unsatisfied[153], is on such a path; the next worst endpoint had
# +0.315 ns (runs/signoff.rst, Eighth pass). The read row registers' own inputs had 4.78 ns of
# setup slack.
#
# The matched registers leave their local tree and hang on leaves of their own, clkbuf_16 cells
# grouped as the local trees group theirs, below a copy of their branch driver. The copy takes the
# clock from the driver's own input net through one clkbuf_8 stage. That puts the registers about
# 0.5 ns ahead of the local tree at the slow corner. Hold repair after the tree sees the earlier
# launch. The registers stay on their branch, so the balance of the branches above is unchanged.
#
# The leaves were first put on the branch net itself. On route-18 clock_branch_4_1's net then had
# ten loads, and its level-1 buffers and early leaves read up to 0.87 ns of slew at the slow
# corner and 0.56 ns at the typical with extracted parasitics, against 0.5 ns. The copy is placed
# by the branch driver, so the driver's input net gains one pin and little wire, and the copy's
# own net takes the wire to the leaves (cts-s9-5). Neither has been routed yet.

if {[info exists ::env(CLOCK_EARLY_SINKS)] && [string trim $::env(CLOCK_EARLY_SINKS)] ne ""} {
  source [file join [file dirname [info script]] clock_local_tree.tcl]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set branches [dict create]
  foreach name $::clock_branch_nets {
    dict set branches $name 1
  }

  # Find each matched register's branch net through the buffers above it
  set groups [dict create]
  set old_nets {}
  foreach inst [$block getInsts] {
    set match 0
    foreach pattern $::env(CLOCK_EARLY_SINKS) {
      if {[string match $pattern [$inst getName]]} {
        set match 1
        break
      }
    }
    if {!$match} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set branch ""
    for {set depth 0} {$depth < 8} {incr depth} {
      if {[dict exists $branches [$net getName]]} {
        set branch $net
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![regexp {__clkbuf_} [[$driver_inst getMaster] getName]]} break
      set net [[$driver_inst findITerm A] getNet]
    }
    if {$branch eq ""} {
      puts "Clock early: [$inst getName] is not below a branch driver through buffers, left in place"
      continue
    }
    lappend old_nets [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    dict lappend groups [$branch getName] [list $x $y $clock_pin]
  }

  # Hang each branch's matched registers on leaves of their own
  set span [expr {$::env(CLOCK_LEAF_SPAN) * $units}]
  foreach name [dict keys $groups] {
    set items [dict get $groups $name]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set inputs [local_level $items $::env(CLOCK_LEAF_SINKS) clock_early_${stem}_leaf $span]

    # Copy the branch driver beside it, inputs on the driver's own nets
    # A clock gate's copy takes the same enable, so the registers stay gated as before.
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_early_${stem}_driver]
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_early_${stem}_driver]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }

    # Delay the copy by one balance stage
    # The copy has a light load and the leaves a sharp input slew, so without the stage the
    # registers took their clock about 0.85 ns ahead of the mean at the slow corner, not 0.5 ns
    # (cts-s9-4, runs/clock_tree.rst, Eighth pass).
    delay_ahead [$copy findITerm [expr {[$copy findITerm CLK] ne "NULL" ? "CLK" : "A"}]] \
      clock_early_${stem}_delay 1.0

    # Drive the leaves from the copy
    foreach input $inputs {
      [lindex $input 2] connect $net
    }
    puts [format "Clock early: %d registers of %s on %d leaves below %s" \
            [llength $items] $name [llength $inputs] [$copy getName]]
  }

  # Remove the local tree buffers left without loads, up to the branch nets
  set removed 0
  set pending [lsort -unique $old_nets]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $branches [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![regexp {__clkbuf_} [[$driver_inst getMaster] getName]]} continue
    set upper [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    incr removed
    if {$upper ne "NULL"} {
      lappend pending $upper
    }
  }
  puts "Clock early: $removed local tree buffers left without loads removed"
  global_connect
}
