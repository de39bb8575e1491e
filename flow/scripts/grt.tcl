# ============================================================================
# grt.tcl : global route and repair on global routes
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow, and the congestion
# report shows where.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/6_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
stage_report 6_grt $reports

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
stage_report 6_grt_repair $reports

# Detailed routing takes most of the flow's time and does not mend timing.
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
if {$setup_wns < $route_slack_floor} {
  write_db $build_dir/6_grt_failed.odb
  error [format "grt: setup WNS %.1f ps at global route is below the floor of %.1f ps" $setup_wns $route_slack_floor]
}

write_db $build_dir/6_grt.odb
