# Scan replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives no net"
}

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Rebuild each flop as its scan twin
# The twins have two more pins, which the database refuses in a master swap, so each flop
# is recreated under its own name with its nets and the scan enable connected.
set replaced 0
foreach inst $flops {
  set name [$inst getName]
  regsub {^(sky130_fd_sc_hd__)(e?df)} [[$inst getMaster] getName] {\1s\2} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "$name: no scan twin $twin_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Scan replacement: $replaced flops replaced by their scan twins"

# Read the constraints again
# Exceptions keep the flops that they found when read, so the replaced flops left them empty.
# The timer is cleared and the project's SDC, which synthesis copied unexpanded, is read again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
