# ============================================================================
# gpl.tcl : global placement and the stage checks
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_db $build_dir/3_pdn.odb
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow

# ----------------------------------------------------------------------------
# Checks before placement
# ----------------------------------------------------------------------------

check_macros {*}$macro_halo
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

# ----------------------------------------------------------------------------
# Checks after placement
# ----------------------------------------------------------------------------

# Timing-driven placement adds buffers, which join the supplies here.
global_connect
check_supplies {VDD VSS}

write_db $build_dir/4_gpl.odb
