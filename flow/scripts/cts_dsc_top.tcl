# ============================================================================
# cts_dsc_top.tcl : top clock trees, slice clock taps and repair
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Slice clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts the slices on a macro tree of its own and balances it
# coarsely against their model's insertion delay. Their clock pins come off
# here and are tapped by hand below.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set pin [$inst findITerm $cts_slice_clock_pin]
    lappend slices $inst
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice clock taps
# ----------------------------------------------------------------------------

# Insertion delay inside the slice at SS, midway between the earliest and the
# latest register, as its timing model gives it.
set model [open [lindex [dict get $macro_libs ss] 0]]
set text [read $model]
close $model
set slice_insertion {}
foreach kind {min max} {
  if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          [regsub -all {\s*:\s*} $text {}] -> value]} {
    error "cts: no ${kind}_clock_tree_path in the SS model of $slice_master"
  }
  lappend slice_insertion $value
}
set slice_insertion [expr {([lindex $slice_insertion 0] + [lindex $slice_insertion 1]) / 2}]
set register_mean [mean_clock_arrival clk ss]
set target [expr {$register_mean - $slice_insertion}]
puts [format "cts: top registers at %.1f ps, slice insertion %.1f ps, slice pins wanted at %.1f ps" \
        $register_mean $slice_insertion $target]

# Arrival of a pin's rising clock at SS in ps, empty where clk has none
proc clock_arrival_ss {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk ss]]
}

# Every net of the clk tree is a candidate source, ranked by the arrival that
# a tap buffer at the slice pin would see from it: the driver's arrival, the
# buffer and an allowance for the wire of 0.1 ps/um.
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Tap fed from a source net, directly or through the relay at x, y
proc hang_tap {tap relay relay_net net distance x y} {
  [$tap findITerm A] disconnect
  [$relay findITerm A] disconnect
  if {$distance > $::cts_slice_relay_distance} {
    $relay setLocation $x $y
    [$relay findITerm A] connect $net
    [$tap findITerm A] connect $relay_net
  } else {
    [$tap findITerm A] connect $net
  }
}

set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $cts_slice_buffer]
foreach inst $slices {
  set name  [$inst getName]
  set pin   [$inst findITerm $cts_slice_clock_pin]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set ranked {}
  foreach net $clock_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set driver_box [$iterm getBBox]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set driver_arrival [clock_arrival_ss $driver]
    if {$driver_arrival eq "" || $distance > $cts_slice_tap_reach} {
      continue
    }
    set guess [expr {$driver_arrival + 20.0 * (1 + ($distance > $cts_slice_relay_distance)) + 0.1 * $distance}]
    lappend ranked [list [expr {abs($guess - $target)}] $net $distance $driver_x $driver_y]
  }
  if {![llength $ranked]} {
    error "cts: no clk tree net within $cts_slice_tap_reach um of $name carries an arrival"
  }

  # The tap buffer sits at the slice pin. A source further away than the
  # relay distance feeds it through a second buffer halfway, to keep the
  # slew at the tap within the clock limit.
  set tap       [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  set tap_net   [odb::dbNet_create $block ${name}_clock]
  set relay     [odb::dbInst_create $block $tap_master ${name}_clock_relay]
  set relay_net [odb::dbNet_create $block ${name}_clock_feed]
  $tap_net setSigType CLOCK
  $relay_net setSigType CLOCK
  $tap setLocation [expr {$pin_x - [$tap_master getWidth] / 2}] [$box yMin]
  $tap setPlacementStatus PLACED
  $relay setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  [$relay findITerm Y] connect $relay_net
  $pin connect $tap_net

  # The eight nearest guesses are tried and the best one kept.
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $candidate - net distance driver_x driver_y
    set middle_x [expr {($driver_x + $pin_x) / 2}]
    set middle_y [expr {($driver_y + $pin_y) / 2}]
    hang_tap $tap $relay $relay_net $net $distance $middle_x $middle_y
    estimate_parasitics -placement
    set arrival [clock_arrival_ss "$name/$cts_slice_clock_pin"]
    if {$arrival eq ""} {
      error "cts: no clk arrival at $name/$cts_slice_clock_pin"
    }
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net $distance $middle_x $middle_y]
    }
  }
  lassign $best arrival net distance middle_x middle_y
  hang_tap $tap $relay $relay_net $net $distance $middle_x $middle_y
  if {$distance <= $cts_slice_relay_distance} {
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $relay_net
  }
  puts [format "cts: %s clocked from %s (%.0f um away%s) at %.1f ps, %+.1f ps from the target" \
          $name [$net getName] $distance [expr {$distance > $cts_slice_relay_distance ? ", relayed" : ""}] \
          $arrival [expr {$arrival - $target}]]
}

# ----------------------------------------------------------------------------
# Legal placement and constraints on the built tree
# ----------------------------------------------------------------------------

detailed_placement
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
estimate_parasitics -placement
clock_report $reports/5_cts_clock_before.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies {VDD VSS} legal

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_report $reports/5_cts_clock.txt
stage_report 5_cts $reports

set taps [open $reports/5_cts_slice_clocks.txt w]
foreach inst $slices {
  set name [$inst getName]
  foreach corner $corners {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/$cts_slice_clock_pin] vertices] 0] rise]
    puts $taps [format "%-10s %-3s clock pin at %6.1f ps" $name $corner \
                  [sta::time_sta_ui [dict get $times clk $corner]]]
  }
}
foreach corner $corners {
  puts $taps [format "registers  %-3s mean arrival %6.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $taps

write_db $build_dir/5_cts.odb
