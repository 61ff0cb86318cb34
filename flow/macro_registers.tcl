# Macro interface registers at their pins

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

# Follow a net forward through buffers and return the pins it reaches and the buffers passed
proc reached_pins {net} {
  set pins {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
    if {[llength [$current getBTerms]] > 0} {
      lappend pins port
    }
  }
  return [list $pins $buffers]
}

# Follow a net back through buffers and return its driver and the buffers passed
proc driving_pin {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $buffers]
    }
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      return [list $driver $buffers]
    }
    lappend buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $buffers]
}

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# Return a spot for a register facing a macro pin, just outside the halo
proc spot_facing {macro iterm register halo} {
  set box [$macro getBBox]
  set width [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  set dbu [[$macro getBlock] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set gap [expr {round(($halo + 1.0) * $dbu)}]
  set distances [list \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  switch $side {
    west  { return [list [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] }
    east  { return [list [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]] }
    south { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] }
    north { return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]] }
  }
}

# Find the registers that drive macro inputs or capture macro outputs alone
# Each macro interface is registered at the macro, so the long wires run between registers.
# Global placement pulls these registers toward their other side, so they are moved back to
# their pins here and the buffers that placement put between them and the pins are removed.
set moves {}
set stranded {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[regexp {^clk} [[$iterm getMTerm] getName]]} continue
    if {[$iterm isOutputSignal]} {
      lassign [reached_pins $net] pins buffers
      if {[llength $pins] != 1 || [lindex $pins 0] eq "port"} continue
      set register [[lindex $pins 0] getInst]
      if {![is_flop $register] || [[[lindex $pins 0] getMTerm] getName] ne "D"} continue
    } else {
      lassign [driving_pin $net] driver buffers
      if {$driver eq "NULL"} continue
      set register [$driver getInst]
      if {![is_flop $register]} continue
      lassign [reached_pins [$driver getNet]] pins
      if {[llength $pins] != 1} continue
    }
    dict set moves [$register getName] [list $macro $iterm]
    lappend stranded {*}$buffers
  }
}

# Take out the buffers between the registers and the pins
set stranded [lsort -unique $stranded]
if {[llength $stranded] > 0} {
  remove_buffers {*}$stranded
}

# Move each register next to its pin
dict for {name target} $moves {
  lassign $target macro iterm
  set register [$block findInst $name]
  lassign [spot_facing $macro $iterm $register $halo] x y
  $register setLocation $x $y
}
puts "Macro registers: [dict size $moves] moved to their pins, [llength $stranded] buffers removed"
