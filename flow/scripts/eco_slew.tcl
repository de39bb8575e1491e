# ============================================================================
# eco_slew.tcl : slew repair on the routed top
# ============================================================================

# Sourced by eco.tcl with the final database and its parasitics loaded.
# Sign-off holds slew to the kit's 320 ps at every corner. The repair aims
# 20 ps lower, since its new wires are known only once routed.
set eco_signoff_slew 320
set eco_repair_slew  300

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

  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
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
  set slew_buffers [expr {[llength [$block getInsts]] - $instance_count}]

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

# ----------------------------------------------------------------------------
# Clock slew: drivers of clock nets over the limit to the fastest flavour
# ----------------------------------------------------------------------------

# The tree builder meets the 60 ps limit at register clock pins, but not at
# every pin of the tree: flat timing of route-5 read up to 87.5 ps at SS at
# root, leaf-buffer and clock-gate inputs of the top.
set eco_clock_slew 60
proc clock_slew_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

# A swap stays only if the driver's slew falls and timing holds: setup no
# worse below 0, and hold no worse below the level's own margin.
set clock_misses_before [llength [clock_slew_misses $eco_clock_slew]]
set clock_swaps 0
set clock_refused {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set drivers {}
  foreach miss [clock_slew_misses $eco_clock_slew] {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $miss 0]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
  }
  set changed 0
  foreach driver $drivers {
    set inst [$driver getInst]
    if {[$inst getName] in $clock_refused} {
      continue
    }
    set output [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    set old [$inst getMaster]
    set slew [get_property $output slew_max]
    set setup [worst_slack max]
    set hold  [worst_slack min]
    set kept 0
    foreach vt {SL L} {
      set target [flavour $inst $vt]
      if {$target eq "NULL" || $target eq $old} {
        continue
      }
      $inst swapMaster $target
      if {[get_property $output slew_max] < $slew
          && ([worst_slack max] >= min($setup, 0.0))
          && ([worst_slack min] >= min($hold, $eco_hold_target))} {
        puts $swaps "clock [$inst getName] [$old getName] -> [$target getName]"
        set kept 1
        break
      }
      $inst swapMaster $old
    }
    if {$kept} {
      incr clock_swaps
      incr changed
    } else {
      lappend clock_refused [$inst getName]
    }
  }
  if {!$changed} {
    break
  }
}
set clock_misses_after [clock_slew_misses $eco_clock_slew]
puts "eco: clock pins over $eco_clock_slew ps: $clock_misses_before before, [llength $clock_misses_after] after $clock_swaps swaps"
foreach miss $clock_misses_after {
  puts [format "eco: clock slew %.1f ps at %s" [lindex $miss 1] [lindex $miss 0]]
}

set clock_summary [open $reports/7_eco_clock_slew.txt w]
puts $clock_summary "clock network pins over $eco_clock_slew ps: $clock_misses_before before, [llength $clock_misses_after] after, $clock_swaps drivers swapped"
foreach miss $clock_misses_after {
  puts $clock_summary [format "%8.1f  %s" [lindex $miss 1] [lindex $miss 0]]
}
close $clock_summary
