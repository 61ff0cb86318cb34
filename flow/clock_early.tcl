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
# grouped as the local trees group theirs, fed straight from their branch driver's net. That
# skips the local tree's upper level and leaf, about 0.5 ns at the slow corner. Hold repair after
# the tree sees the earlier launch. The registers stay on their branch, so the balance of the
# branches above is unchanged.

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

  # Hang each branch's matched registers on leaves of their own at the branch net
  set span [expr {$::env(CLOCK_LEAF_SPAN) * $units}]
  foreach name [dict keys $groups] {
    set items [dict get $groups $name]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set inputs [local_level $items $::env(CLOCK_LEAF_SINKS) clock_early_${stem}_leaf $span]
    set net [$block findNet $name]
    foreach input $inputs {
      [lindex $input 2] connect $net
    }
    puts [format "Clock early: %d registers of %s on %d leaves at the branch net" \
            [llength $items] $name [llength $inputs]]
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
