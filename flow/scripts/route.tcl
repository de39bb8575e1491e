# ============================================================================
# route.tcl : detailed route and antennas
# ============================================================================

source flow/scripts/load.tcl
read_db $build_dir/6_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build_dir/reports

if {![grt::have_routes]} {
  error "route: 6_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the kit gains them. The kit has no diode cell either, so a violation stops
# the flow.
set antenna_count [check_antennas -report_file $reports/6_route_antennas.txt]
if {$antenna_count} {
  error "route: $antenna_count antenna violations and no diode cell in the kit"
}

if {![design_is_routed]} {
  error "route: nets are left unrouted"
}

write_db $build_dir/6_route.odb
