# ============================================================================
# floorplan_dsc_top.tcl : slice rows about the spine, and the top's pins
# ============================================================================

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The lower row sits on the south margin and the upper row above the spine.
# Mirroring the lower row about X turns its pin edge up to the spine.
set row_y [list \
  [expr {$slice_south + $slice_height + $spine_height}] \
  $slice_south]

set placed_slices {}
foreach {names orient} $slice_rows y $row_y {
  set x $slice_west
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
      error "floorplan: no $slice_master instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed_slices $name
    set x [expr {$x + $slice_width + $slice_channel}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master && [$inst getName] ni $placed_slices} {
    error "floorplan: [$inst getName] has no place in the slice rows"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Side pins centre on the spine, and AHB pins on the channel between the
# second and third upper slices.
set spine_middle [expr {$slice_south + $slice_height + $spine_height / 2}]
set channel_middle [expr {$slice_west + 2 * $slice_width + 1.5 * $slice_channel}]

set pin_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pin_names [$bterm getName]
  }
}
set placed_pins {}
foreach {edge layer ports} $pin_edges {
  set members {}
  foreach port $ports {
    foreach name [lsort -dictionary $pin_names] {
      if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
        lappend members $name
      }
    }
  }
  lappend placed_pins {*}$members

  if {$edge eq "north"} {
    set pitch $pin_north_pitch
    set start [expr {$channel_middle - ([llength $members] - 1) * $pitch / 2}]
    set start [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
    set size  [list 0.024 $pin_depth]
  } else {
    set pitch $pin_side_pitch
    set start [expr {$spine_middle - ([llength $members] - 1) * $pitch / 2}]
    set start [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
    set size  [list $pin_depth 0.024]
  }
  set offset $start
  foreach name $members {
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $offset] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $offset] }
      north { set location [list $offset [expr {$die_height - $pin_depth / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

set unplaced {}
foreach name $pin_names {
  if {$name ni $placed_pins} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins on no edge: $unplaced"
}
