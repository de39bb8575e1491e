# ============================================================================
# eco.tcl : Vt swaps on the routed database, routing untouched
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
source flow/scripts/parasitics.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set reports $build_dir/reports
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# A buffering ECO on route-2 (8 buffers, 3 resized cells, one clock leaf
# moved) took the router 84 minutes and left 280 violations. This stage
# therefore only swaps cells between the kit's Vt flavours, whose layouts
# differ in implant alone, so that every pin and wire stays where it is.

proc worst_slack {side} {
  set worst 1e9
  foreach corner $::corners {
    if {$side eq "max" && $corner ne "ss"} {
      continue
    }
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# The same cell in another flavour, or NULL
proc flavour {inst vt} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  set other [$::db findMaster $stem$vt]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

# Cells on the worst paths of one side, worst path first
proc path_cells {side count {below 0}} {
  set cells {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max $below] {
    foreach pin [[$path path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        continue
      }
      set inst [$db_pin getInst]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $cells} {
        continue
      }
      # Clock cells belong to the clock-slew step alone.
      if {[sta::is_clock $pin]} {
        continue
      }
      lappend cells $inst
    }
  }
  return $cells
}

set setup_before [worst_slack max]
set hold_before  [worst_slack min]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps" $setup_before $hold_before]
set swaps [open $reports/7_eco_swaps.txt w]

# Paths read each round, and rounds on each side
set eco_paths  50
set eco_rounds 4

# The slice keeps 6 ps of hold of its own (specification, section 8.2), to
# which the final stage repaired it. The top holds its own at 0.
set eco_hold_target [expr {$level eq "dsc_slice" ? 6.0 : 0.0}]

# Level steps ahead of the swaps (the top's slew repair)
if {[info exists eco_steps]} {
  foreach step $eco_steps {
    source $step
  }
}

# ----------------------------------------------------------------------------
# Clock slew: drivers of clock nets over the limit to the fastest flavour
# ----------------------------------------------------------------------------

# The tree builders meet the 60 ps limit at register clock pins, but not at
# every pin of a tree: flat timing of route-5 read up to 87.5 ps at SS at
# root, leaf-buffer and clock-gate inputs of the top, and route-7 66.1 ps
# inside each slice at the root buffer behind the correlator's g_store[2]
# gate (an ICGx1 in R). Pins on a net driven by a port are left out: at the
# slice, the port's driver is the constraints' stand-in for the top's tree,
# which flat timing reads.
set eco_clock_slew $clock_slew_limit
proc clock_slew_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} {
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

# ----------------------------------------------------------------------------
# Setup: slower cells on failing paths to a faster flavour
# ----------------------------------------------------------------------------

set faster {R L L SL}
set swapped 0
for {set round 0} {$round < $eco_rounds && [worst_slack max] < 0} {incr round} {
  set changed 0
  foreach inst [path_cells max $eco_paths] {
    set name [[$inst getMaster] getName]
    regexp {_(L|R|SL)$} $name -> vt
    if {![dict exists $faster $vt]} {
      continue
    }
    set target [flavour $inst [dict get $faster $vt]]
    if {$target eq "NULL"} {
      continue
    }
    set setup [worst_slack max]
    set hold  [worst_slack min]
    set old [$inst getMaster]
    $inst swapMaster $target
    # A swap stays only if it helps setup and leaves hold no worse than
    # it was, or above the margin.
    if {[worst_slack max] <= $setup || ([worst_slack min] < $hold && [worst_slack min] < 0)} {
      $inst swapMaster $old
      continue
    }
    puts $swaps "setup [$inst getName] [$old getName] -> [$target getName]"
    incr swapped
    incr changed
    if {[worst_slack max] >= 0} {
      break
    }
  }
  if {!$changed} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold: faster cells on failing paths to a slower flavour
# ----------------------------------------------------------------------------

set slower {SL L L R}
for {set round 0} {$round < $eco_rounds && [worst_slack min] < $eco_hold_target} {incr round} {
  set changed 0
  foreach inst [path_cells min $eco_paths $eco_hold_target] {
    set name [[$inst getMaster] getName]
    regexp {_(L|R|SL)$} $name -> vt
    # At the top a launching flop may be slowed as well: on route-8 the one
    # hold miss left ran from a flop through one inverter already in R.
    if {![dict exists $slower $vt] || [regexp {^(ICG|DLL)} $name]
        || ($level ne "dsc_top" && [regexp {^(SDF|DFF)} $name])} {
      continue
    }
    set target [flavour $inst [dict get $slower $vt]]
    if {$target eq "NULL"} {
      continue
    }
    set setup      [worst_slack max]
    set hold       [worst_slack min]
    set hold_total [sta::total_negative_slack -min]
    set old [$inst getMaster]
    $inst swapMaster $target
    # A swap on a path other than the worst leaves the worst slack as it
    # was, and counts when the total negative slack rises.
    set better [expr {[worst_slack min] > $hold
                      || ([worst_slack min] == $hold && [sta::total_negative_slack -min] > $hold_total)}]
    if {!$better || ([worst_slack max] < $setup && [worst_slack max] < 0)} {
      $inst swapMaster $old
      continue
    }
    puts $swaps "hold [$inst getName] [$old getName] -> [$target getName]"
    incr swapped
    incr changed
    if {[worst_slack min] >= $eco_hold_target} {
      break
    }
  }
  if {!$changed} {
    break
  }
}
close $swaps

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# A net that shares its name with an instance makes the written netlist
# illegal Verilog: the clock trunk, root delay and scan relays of route-3
# were named so. Such nets take a suffix.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# The extracted wires are read back for the reports, since extraction
# alone leaves the timer on the old ones.
extract_routed
write_spef $build_dir/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_eco.spef
}
stage_report 7_eco $reports
clock_report $reports/7_eco_clock.txt
set setup_after [worst_slack max]
set hold_after  [worst_slack min]
set summary [open $reports/7_eco_changes.txt w]
puts $summary [format "%-28s %10s %10s" figure before after]
puts $summary [format "%-28s %10.1f %10.1f" "setup WNS at SS (ps)" $setup_before $setup_after]
puts $summary [format "%-28s %10.1f %10.1f" "hold WNS (ps)" $hold_before $hold_after]
puts $summary [format "%-28s %10s %10d" "cells swapped" - $swapped]

close $summary
puts "eco: $swapped cells swapped, setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
