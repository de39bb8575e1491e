# ============================================================================
# eco_slew.tcl : slew repair on the routed top
# ============================================================================

# Sourced by eco.tcl with the final database and its parasitics loaded.
# Sign-off holds slew to the kit's 320 ps at every corner.
#
# The last misses sit on nets that global routing sent round the spine: on
# route-7 a BUFx3 drove net3125 over 270 um of wire for a 104 um span
# (331.9 ps at SS). A buffer there needs the detailed router again, and on
# route-7 its pass over the whole top left 459 violations after two
# iterations and 50 minutes. Each driver of a miss therefore moves to a
# faster flavour of the same footprint instead, so that no wire changes
# (place3125 in SL: 319.7 ps).
set eco_signoff_slew 320

proc slew_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

proc slew_counts {limit} {
  set_max_transition $limit [current_design]
  set counts {}
  foreach corner $::corners {
    with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
    dict set counts $corner [regexp -all -line {\(VIOLATED\)\s*$} $text]
  }
  return $counts
}

set slew_before [slew_counts $eco_signoff_slew]
puts "eco: slew over $eco_signoff_slew ps before repair: $slew_before"

# ----------------------------------------------------------------------------
# Drivers of misses to a faster flavour
# ----------------------------------------------------------------------------

set slew_swaps 0
set slew_refused {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set changed 0
  foreach miss [slew_misses $eco_signoff_slew] {
    lassign $miss name slew
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst getName] in $slew_refused} {
        continue
      }
      set old   [$inst getMaster]
      set setup [worst_slack max]
      set hold  [worst_slack min]
      set kept 0
      foreach vt {L SL} {
        set target [flavour $inst $vt]
        if {$target eq "NULL" || $target eq $old} {
          continue
        }
        $inst swapMaster $target
        if {[get_property [get_pins $name] slew_max] < $slew
            && ([worst_slack max] >= min($setup, 0.0))
            && ([worst_slack min] >= min($hold, $eco_hold_target))} {
          puts $swaps "slew [$inst getName] [$old getName] -> [$target getName]"
          puts [format "eco: %s to %s, %.1f -> %.1f ps at %s" [$inst getName] [$target getName] \
                  $slew [get_property [get_pins $name] slew_max] $name]
          set kept 1
          break
        }
        $inst swapMaster $old
      }
      if {$kept} {
        incr slew_swaps
        incr changed
      } else {
        lappend slew_refused [$inst getName]
      }
    }
  }
  if {!$changed} {
    break
  }
}

set slew_after [slew_counts $eco_signoff_slew]
puts "eco: slew over $eco_signoff_slew ps after repair: $slew_after"
set slew_summary [open $reports/7_eco_slew.txt w]
puts $slew_summary [format "%-10s %12s %12s" corner before after]
foreach corner $corners {
  puts $slew_summary [format "%-10s %12d %12d" $corner [dict get $slew_before $corner] [dict get $slew_after $corner]]
}
puts $slew_summary "drivers swapped $slew_swaps, limit $eco_signoff_slew ps"
foreach miss [slew_misses $eco_signoff_slew] {
  puts $slew_summary [format "%8.1f  %s" [lindex $miss 1] [lindex $miss 0]]
}
close $slew_summary
