# ============================================================================
# asap7.tcl : kit views and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# The first flavour gives the flops, taps, ties and clock buffers.
set vt_list      {L R SL}
set vt_primary   [lindex $vt_list 0]
set vt_name      [dict create L LVT R RVT SL SLVT]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set bank_lef     $lef_dir/fakeram_256x64.lef
set bank_lib     $lib_dir/fakeram_256x64.lib

# Liberty of one corner (SS, TT or FF) for every flavour in use
proc corner_libs {corner} {
  global lib_dir vt_list vt_name
  set files {}
  foreach vt $vt_list {
    set name [dict get $vt_name $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tap_cell       TAPCELL_ASAP7_75t_$vt_primary
set tie_high       [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low        [list TIELOx1_ASAP7_75t_$vt_primary L]

# Weak cells crowd the rows and DFFHQx4 has no scan twin. Scan flops and
# clock gates are placed by the flow and the wrappers, never by mapping.
set dont_use_map   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
set dont_use_flow  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx*}

# ----------------------------------------------------------------------------
# Rows, tracks and parasitics
# ----------------------------------------------------------------------------

set site_name      asap7sc7p5t
set site_width     0.054
set make_tracks    $platform_dir/openRoad/make_tracks.tcl
set set_rc         $platform_dir/setRC.tcl
set tap_distance   25
