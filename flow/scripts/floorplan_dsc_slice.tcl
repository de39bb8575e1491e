# ============================================================================
# floorplan_dsc_slice.tcl : slice banks, pins and reserved M6 bands
# ============================================================================

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The banks form one row under the north edge, as two pairs. Within a pair
# the left bank is mirrored so that both pin edges face the shared channel.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != [llength $bank_orients]} {
  error "floorplan: [llength $banks] instances of $bank_master, expected [llength $bank_orients]"
}
set banks [lsort -dictionary -index 0 $banks]

set bank_master_db [$db findMaster $bank_master]
set bank_width     [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height    [expr {double([$bank_master_db getHeight]) / $dbu}]
set pair_width     [expr {2 * $bank_width + $bank_channel}]
set row_width      [expr {2 * $pair_width + $bank_pair_gap}]

# Origins snap to the site pitch across and to the pitch shared by rows and
# M4 tracks upward, so pins stay on track in every orientation.
set bank_x [expr {$site_width * round(($die_width - $row_width) / 2 / $site_width)}]
set bank_y [expr {$bank_y_grid * floor(($die_height - $core_margin - $bank_height) / $bank_y_grid)}]
set offsets [list 0 \
               [expr {$bank_width + $bank_channel}] \
               [expr {$pair_width + $bank_pair_gap}] \
               [expr {$pair_width + $bank_pair_gap + $bank_width + $bank_channel}]]

foreach bank $banks offset $offsets orient $bank_orients {
  set x [expr {$bank_x + $offset}]
  place_macro -macro_name [lindex $bank 0] -location [list $x $bank_y] -orientation $orient -exact
  [lindex $bank 1] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on the south edge, one group per interface in data-flow order.
set pin_names {}
foreach bterm [$block getBTerms] {
  lappend pin_names [$bterm getName]
}
set placed_pins {}
set pin_rows {}
foreach {group ports} $pin_groups {
  set members {}
  foreach port $ports {
    foreach name [lsort -dictionary $pin_names] {
      if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
        lappend members $name
      }
    }
  }
  lappend pin_rows $members
  lappend placed_pins {*}$members
}
set unplaced {}
foreach name $pin_names {
  if {$name ni $placed_pins} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins in no group: $unplaced"
}

set pin_count [llength $placed_pins]
set span [expr {($pin_count - [llength $pin_rows]) * $pin_pitch + ([llength $pin_rows] - 1) * $pin_group_gap}]
set pin_y [expr {[lindex $pin_size 1] / 2}]
set pin_x [expr {$pin_track_offset + $pin_track_pitch * round(($die_width - $span) / 2 / $pin_track_pitch)}]
foreach members $pin_rows {
  foreach name $members {
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $pin_y] \
      -pin_size $pin_size -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_pitch}]
  }
  set pin_x [expr {$pin_x - $pin_pitch + $pin_group_gap}]
}

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

# The top routes its buses on M6 over these bands, so the slice neither
# routes nor straps there.
set band_layer [[$db getTech] findLayer $band_layer_name]
foreach band [reserved_bands $die_height] {
  lassign $band low high
  odb::dbObstruction_create $block $band_layer \
    0 [expr {round($low * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
}
