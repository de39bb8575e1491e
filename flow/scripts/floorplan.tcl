# ============================================================================
# floorplan.tcl : scan flops, outline, macros, pins and taps
# ============================================================================

source flow/scripts/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
source flow/scripts/read_sdc.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/scripts/scan_replace.tcl

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $make_tracks

source flow/scripts/floorplan_$level.tcl

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] \
  -halo_width_y [lindex $macro_halo 1]

# Placement blockages over each macro and its halo, cut to the core
set core   [$block getCoreArea]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

source flow/scripts/utilization.tcl

write_db $build_dir/2_floorplan.odb
