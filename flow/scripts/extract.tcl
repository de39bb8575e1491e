# ============================================================================
# extract.tcl : parasitics of the routed slice
# ============================================================================

# Written in a session of its own, because extraction drops the router's
# patches from the database that the next stage edits.
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
read_db $build_dir/6_route.odb
extract_routed
write_spef $build_dir/6_route.spef
