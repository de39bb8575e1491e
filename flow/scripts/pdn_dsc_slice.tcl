# ============================================================================
# pdn_dsc_slice.tcl : slice grid with M6 supply pins clear of the bands
# ============================================================================

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset

# M6 straps fill the gaps between the reserved bands and keep clear of them.
set core_box    [[ord::get_db_block] getCoreArea]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set core_low    [expr {double([$core_box yMin]) / $dbu}]
set core_high   [expr {double([$core_box yMax]) / $dbu}]
set strap_pair  [expr {2 * $pdn_m6_width + $pdn_m6_spacing}]
set gap_low     $core_low
set gaps {}
foreach band [reserved_bands $die_height] {
  lappend gaps [list $gap_low [lindex $band 0]]
  set gap_low [lindex $band 1]
}
lappend gaps [list $gap_low $core_high]

foreach gap $gaps {
  lassign $gap low high
  set low  [expr {max($low + $pdn_band_clearance, $core_low)}]
  set high [expr {min($high - $pdn_band_clearance, $core_high)}]
  set count [expr {int(floor(($high - $low - $strap_pair) / $pdn_m6_pitch)) + 1}]
  if {$count < 1} {
    error "pdn: the gap from $low to $high um holds no M6 strap pair"
  }
  add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset [expr {$low - $core_low}] -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# The banks' supply pins are M4 bars across the macro, met by the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
