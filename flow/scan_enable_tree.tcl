# Scan enable tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the port buffer and the repair buffers behind it
# Slew repair strung the scan enable's buffers into a chain across the core, about 30 ns long,
# which breaks the shift mode's 30 ns budget. They are replaced by a tree of four levels. Placement
# repair may size the port buffer to a bufbuf_16.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
set chain {}
set pending [list $port_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
    if {$port_buffer eq ""} {
      set port_buffer $inst
    } else {
      lappend chain [$inst getName]
    }
    lappend pending [[$inst findITerm X] getNet]
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 941 "scan_en has no port buffer"
}
puts "Scan enable: port buffer [$port_buffer getName], [llength $chain] buffers removed"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
set root_net [[$port_buffer findITerm X] getNet]

# Insert a buffer on a group of load pins at their centre
proc buffer_group {cell pins prefix index} {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  set location [list [expr {$xs / $count / double($units)}] [expr {$ys / $count / double($units)}]]
  set name ${prefix}_$index
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net

  # Return the new buffer's input, found from its load since the tool may extend the name
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

# Group pins into tiles, and each tile into runs of at most a given count
proc tile_groups {pins tile_um limit} {
  set tiles [dict create]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set key [list [expr {int($x / $units / $tile_um)}] [expr {int($y / $units / $tile_um)}]]
    dict lappend tiles $key [list $x $pin]
  }
  set groups {}
  foreach key [lsort [dict keys $tiles]] {
    set sorted [lsort -integer -index 0 [dict get $tiles $key]]
    for {set start 0} {$start < [llength $sorted]} {incr start $limit} {
      set group {}
      foreach item [lrange $sorted $start [expr {$start + $limit - 1}]] {
        lappend group [lindex $item 1]
      }
      lappend groups $group
    }
  }
  return $groups
}

# Build leaf, branch and trunk levels
set root_pin [get_pins [$port_buffer getName]/X]
set loads [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == input"]
puts "Scan enable: [llength $loads] loads"
set leaf_inputs {}
set index 0
foreach group [tile_groups $loads 120 24] {
  lappend leaf_inputs [buffer_group sky130_fd_sc_hd__buf_8 $group scan_en_leaf [incr index]]
}
set branch_inputs {}
set index 0
foreach group [tile_groups $leaf_inputs 500 16] {
  lappend branch_inputs [buffer_group sky130_fd_sc_hd__buf_16 $group scan_en_branch [incr index]]
}
set trunk_inputs {}
set index 0
foreach group [tile_groups $branch_inputs 1400 8] {
  lappend trunk_inputs [buffer_group sky130_fd_sc_hd__buf_16 $group scan_en_trunk [incr index]]
}
buffer_group sky130_fd_sc_hd__buf_16 $trunk_inputs scan_en_root 1
puts "Scan enable: [llength $leaf_inputs] leaf, [llength $branch_inputs] branch and\
  [llength $trunk_inputs] trunk buffers"

# Repair the slew of the long nets from the port to the trunk
estimate_parasitics -placement
repair_design_helper
