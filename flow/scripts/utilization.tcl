# ============================================================================
# utilization.tcl : cell area over the core beside the macros
# ============================================================================

set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set report [open $build_dir/reports/floorplan_utilization.txt w]
puts $report [format "die           %8.3f x %8.3f um" $die_width $die_height]
puts $report [format "core area     %10.1f um2" $core_area]
puts $report [format "macro area    %10.1f um2" $macro_area]
puts $report [format "cell area     %10.1f um2" $cell_area]
puts $report [format "utilization   %10.1f %%" $utilization]
close $report
puts [format "floorplan: %.1f um2 of cells, utilization %.1f%% beside the macros" $cell_area $utilization]
