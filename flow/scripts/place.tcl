# ============================================================================
# place.tcl : scan chains, repair, legal placement and timing
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_db $build_dir/4_gpl.odb
set block [ord::get_db_block]
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow

# ----------------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------------

if {[info exists scan_chain_count]} {
  source flow/scripts/scan_stitch.tcl
}
buffer_ports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair at SS
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies {VDD VSS} legal

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports

report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

set setup_wns [sta::worst_slack_scene [sta::find_scene ss] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]
set hold_wns  [sta::worst_slack_scene [sta::find_scene ff] min]
set hold_tns  [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]
set cell_count 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $reports/4_place_summary.txt w]
puts $summary [format "setup WNS at SS   %9.1f ps" [sta::time_sta_ui $setup_wns]]
puts $summary [format "setup TNS at SS   %9.1f ps" [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold WNS at FF    %9.1f ps" [sta::time_sta_ui $hold_wns]]
puts $summary [format "hold TNS at FF    %9.1f ps" [sta::time_sta_ui $hold_tns]]
puts $summary [format "cells             %9d"       $cell_count]
puts $summary [format "cell area         %9.1f um2" $cell_area]
close $summary

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def
