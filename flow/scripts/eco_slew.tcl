# ============================================================================
# eco_slew.tcl : slew repair on the routed top
# ============================================================================

# Sourced by eco.tcl with the final database and its parasitics loaded.
# Sign-off holds slew to the kit's 320 ps at every corner. The repair aims
# 20 ps lower, since its new wires are known only once routed.
set eco_signoff_slew 320
set eco_repair_slew  300
set eco_slew_buffer  BUFx4_ASAP7_75t_$vt_primary
set dbu [$block getDbUnitsPerMicron]

proc slew_misses {limit} {
  set_max_transition $limit [current_design]
  set counts {}
  foreach corner $::corners {
    with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
    dict set counts $corner [regexp -all -line {\(VIOLATED\)\s*$} $text]
  }
  return $counts
}

set slew_before [slew_misses $eco_signoff_slew]
set slew_repair [slew_misses $eco_repair_slew]
puts "eco: slew over $eco_signoff_slew ps before repair: $slew_before"
puts "eco: slew over $eco_repair_slew ps before repair: $slew_repair"

set slew_buffers 0
set slew_rerouted 0
# The round reroutes the whole top (about an hour), so it runs only for a
# miss at sign-off's limit, and then repairs to the lower one.
if {[tcl::mathop::+ {*}[dict values $slew_before]] > 0} {
  set_max_transition $eco_repair_slew [current_design]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use_flow

  # Only the new buffers move in legalization.
  remove_fillers
  set instance_count [llength [$block getInsts]]
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  # The resizer's repair reads its own wire estimates, not the extracted
  # parasitics: on route-7 it found none (wire load models) and added no
  # buffer on the three nets over 320 ps at SS, the worst a BUFx3 driving
  # 104 um to two loads (331.9 ps). Each net with a pin over the repair
  # limit on the extracted wires gets a buffer halfway from its driver to
  # its loads' centroid.
  global_route -start_incremental
  set slew_nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin slew_max] > $eco_repair_slew} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $slew_nets} {
        lappend slew_nets [$iterm getNet]
      }
    }
  }
  foreach net $slew_nets {
    set driver_xy {}
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isOutputSignal]} {
        set driver_xy [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_xy [list $x $y]
      } else {
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {![llength $driver_xy] || !$loads} {
      error "eco: net [$net getName] over the slew limit has no driver or no load"
    }
    lassign $driver_xy x y
    set buffer_x [expr {($x + $sum_x / double($loads)) / 2.0 / $dbu}]
    set buffer_y [expr {($y + $sum_y / double($loads)) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $eco_slew_buffer -net [$net getName] -location [list $buffer_x $buffer_y] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts [format "eco: buffer %d on %s at %.1f %.1f" $slew_buffers [$net getName] $buffer_x $buffer_y]
    incr slew_buffers
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength [$block getInsts]] - $instance_count != $slew_buffers} {
    error "eco: $slew_buffers slew buffers inserted, but the block has [expr {[llength [$block getInsts]] - $instance_count}] more cells"
  }

  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr slew_rerouted
    }
  }
  puts "eco: $slew_buffers cells added by the slew repair, $slew_rerouted nets routed again"
  global_route -end_incremental
}

# The router runs only where the repair changed a net: a pass over the
# whole top takes half an hour even with nothing to route.
if {$slew_rerouted > 0} {
  set route_retry_log      $::env(BUILD_DIR)/logs/7_eco.log
  set route_retry_attempts 6
  source flow/scripts/route_retry.tcl
  detailed_route \
    -output_drc $reports/7_eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  if {![design_is_routed]} {
    error "eco: nets are left unrouted after the slew repair"
  }
}

# Fill as in the final stage, where the repair took it out
if {[tcl::mathop::+ {*}[dict values $slew_before]] > 0} {
  set fill_masters {}
  foreach cell $fill_cells {
    foreach vt $vt_list {
      lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
    }
  }
  filler_placement [lsort -unique $fill_masters]
  global_connect
  check_placement -verbose
}

# The timer takes the new wires from extraction.
if {$slew_rerouted > 0} {
  extract_routed
  write_spef $build_dir/7_eco_slew.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/7_eco_slew.spef
  }
}

set slew_after [slew_misses $eco_signoff_slew]
puts "eco: slew over $eco_signoff_slew ps after repair: $slew_after"
set slew_summary [open $reports/7_eco_slew.txt w]
puts $slew_summary [format "%-10s %12s %12s" corner before after]
foreach corner $corners {
  puts $slew_summary [format "%-10s %12d %12d" $corner [dict get $slew_before $corner] [dict get $slew_after $corner]]
}
puts $slew_summary "cells added $slew_buffers, nets routed again $slew_rerouted, limit $eco_signoff_slew ps, repaired to $eco_repair_slew ps"
close $slew_summary

# The swaps that follow keep sign-off's limit.
set_max_transition $eco_signoff_slew [current_design]
