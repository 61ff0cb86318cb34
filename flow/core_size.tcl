# Core size from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell, scan and macro areas
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^(sky130_fd_sc_hd__)(e?df)} [$master getName] {\1s\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "[$inst getName]: no scan twin $twin_name"
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Size the core at the target utilization and aspect ratio
# The flow's own sizing would count the flops before scan replacement, so the core is sized
# here with their scan twins and handed over as DIE_AREA and CORE_AREA.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area * $::env(TARGET_ASPECT))}]
set height [expr {$core_area / $width}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

# Report the figures
puts "Core sizing"
puts [format "  standard cells, synthesized  %12.0f um2" $cell_area]
puts [format "  scan twins, added            %12.0f um2" $scan_area]
puts [format "  macros                       %12.0f um2" $macro_area]
puts [format "  target utilization           %12.1f %%" $::env(TARGET_UTILIZATION)]
puts [format "  core                         %12.0f um2" [expr {$width * $height}]]
puts [format "  core width x height          %7.2f x %.2f um (%.2f:1)" $width $height [expr {$width / $height}]]
puts [format "  utilization with scan        %12.1f %%" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts "  DIE_AREA  $::env(DIE_AREA)"
puts "  CORE_AREA $::env(CORE_AREA)"
