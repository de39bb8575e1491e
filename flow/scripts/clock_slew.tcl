# ============================================================================
# clock_slew.tcl : a release 1.1 slice's clock network pins under the slew
#                  limit at SS, planned before its clean route
# ============================================================================

# Reads 6_function.odb with its extracted wires at every corner and finds
# the clock network pins whose slew lies over the repair target, the limit
# less a margin that covers the difference between the slice alone and
# flat timing. A tree buffer of such a pin that stands further than the
# tree builder's cluster diameter from the centre of its loads is planned
# there. Any other driver is planned one size up in its own family and
# flavour (ICGx1 to ICGx2, BUFx8 to BUFx10, and so on), the smallest size
# that brings every pin of its net and of its input's net under the target
# on the same wires while setup at SS gets no worse below 0. The plan
# (6_clock_slew.plan) goes to route_clean.tcl, which applies it on the
# database that it routes, legalizes the changed cells and routes their
# nets again; the ECO stage after it judges the routed result at the limit
# and repairs hold. The session writes no database.
#
# Run final-slice-eco-5 (release 1.1, final revision) left three clock
# network pins over 60 ps at SS in flat timing of its top: 72.8 ps behind
# the writer's lane 1 clock gate, an ICGx1 in R 20 um from its root buffer,
# and 61.0 and 60.5 ps at two banks' clock buffers. The ECO stage's Vt
# swaps, which leave every wire in place, did not bring them under. A
# timing-only trial on that slice gave 39.8 ps with the gate as ICGx2 in R.
#
# Pins on a net driven by a port are left out, as in the ECO stage: at the
# slice, the port's driver is the constraints' stand-in for the top's tree.
# A pin that no size brings under the target is listed, and the stage
# fails, since the ECO stage would fail on it later.
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set source [expr {[info exists ::env(CLOCK_SLEW_SOURCE)] ? $::env(CLOCK_SLEW_SOURCE) : "6_function"}]
read_db $build_dir/$source.odb
set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build_dir/reports
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc

extract_routed
# The wires are kept for route_clean.tcl, which times its hold repair on
# them.
set spef $build_dir/6_clock_slew.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set clock_slew_margin 5.0
set target [expr {$clock_slew_limit - $clock_slew_margin}]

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

# Clock network input pins over the limit, as the ECO stage finds them
# (flow/scripts/eco.tcl), each as {pin slew}.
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

# The worst slew at the input pins of a net, port-driven nets left out
proc net_worst_slew {net} {
  set worst 0.0
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return $worst
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Larger sizes of a clock gate or buffer, in its own flavour, smallest
# first. Dual-row and x*p* cells are not offered.
proc larger_sizes {master} {
  set name [$master getName]
  if {![regexp {^(ICG|BUF)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> family size - vt]} {
    return {}
  }
  set found {}
  foreach other [$::db getLibs] {
    foreach candidate [$other getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^${family}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $candidate_name -> other_size]} {
        continue
      }
      if {$other_size > $size} {
        lappend found [list $other_size [$candidate getWidth] $candidate]
      }
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set misses_before [clock_slew_misses $target]
set setup_before  [worst_slack max]
set hold_before   [worst_slack min]
set drivers {}
foreach miss $misses_before {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $miss 0]]]
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal] && [$candidate getInst] ni $drivers} {
      lappend drivers [$candidate getInst]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set plan {}
set moves {}
set unmet {}
foreach inst $drivers {
  set old     [$inst getMaster]
  set out_net [[output_iterm $inst] getNet]
  set before  [net_worst_slew $out_net]

  # A tree buffer far from its loads is moved to them. The tree builder
  # places a branch's buffer at its branch point, and the banks' clock
  # buffers, hung on the tree after it (cts.tcl), can lie far from it:
  # in the re-implemented final 1.1 slice, clkbuf_4_7_0_clk_regs stood
  # 28 to 64 um from its eight loads. The reach is the tree builder's
  # cluster diameter. Dummy loads (an output left open) move with it.
  if {[string match BUF* [$old getName]]} {
    set loads {}
    set dummies {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set open 1
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set open 0
        }
      }
      if {$open} {
        lappend dummies $load
      } else {
        lappend loads $load
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $loads]} {
      set centre_x [expr {$sum_x / [llength $loads]}]
      set centre_y [expr {$sum_y / [llength $loads]}]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
      if {$distance > $cts_cluster_diameter} {
        foreach moved [concat [list $inst] $dummies] {
          lappend plan [list move [$moved getName] $centre_x $centre_y]
          lappend moves $moved
        }
        puts [format "clock_slew: %s (%.1f ps at its loads) moved %.1f um to the centre of its %d loads" \
                [$inst getName] $before $distance [llength $loads]]
        continue
      }
    }
  }

  # Otherwise the driver is sized up, to the smallest size that meets the
  # target at its loads and its input net on the same wires. Hold is
  # repaired after the clean route.
  set in_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock \
          [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
      lappend in_nets [$iterm getNet]
    }
  }
  set chosen ""
  foreach candidate [larger_sizes $old] {
    $inst swapMaster $candidate
    set after [net_worst_slew $out_net]
    set upstream 0.0
    foreach net $in_nets {
      set upstream [expr {max($upstream, [net_worst_slew $net])}]
    }
    set setup [worst_slack max]
    set hold  [worst_slack min]
    puts [format "clock_slew: %s as %s: %.1f ps at its loads (was %.1f), %.1f ps at its input net, setup %.1f, hold %.1f" \
            [$inst getName] [$candidate getName] $after $before $upstream $setup $hold]
    if {$after <= $target && $upstream <= $target && $setup >= min($setup_before, 0.0)} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $old
    lappend unmet [format "%s (%s): %.1f ps at its loads, no size meets %.1f ps" \
                     [$inst getName] [$old getName] $before $target]
  } else {
    lappend plan [list resize [$inst getName] [$old getName] [$chosen getName]]
  }
}

# Pins whose slew a move changes are judged after the route; the misses
# left on the same wires are those that no plan entry takes.
set taken {}
foreach inst $moves {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend taken [$iterm getNet]
    }
  }
}
set misses_after {}
foreach miss [clock_slew_misses $target] {
  if {[[sta::sta_to_db_pin [get_pins [lindex $miss 0]]] getNet] ni $taken} {
    lappend misses_after $miss
  }
}
set setup_after  [worst_slack max]
set hold_after   [worst_slack min]

set stream [open $build_dir/6_clock_slew.plan w]
puts $stream "# clock_slew.tcl: clock drivers resized or moved ahead of the clean route"
puts $stream "# resize INST OLD_MASTER NEW_MASTER | move INST X Y (database units)"
# Each entry as a Tcl list, so that escaped names read back as written
foreach entry $plan {
  puts $stream $entry
}
close $stream

set stream [open $reports/6_clock_slew.txt w]
puts $stream [format "clock network pins over %.1f ps (limit %s ps less %.1f ps) at the worst corner, from %s" \
                $target $clock_slew_limit $clock_slew_margin $source]
puts $stream "before: [llength $misses_before]"
foreach miss $misses_before {
  puts $stream [format "  %8.1f  %s" [lindex $miss 1] [lindex $miss 0]]
}
puts $stream "planned: [llength $plan]"
foreach entry $plan {
  puts $stream "  [lrange $entry 1 end]"
}
puts $stream "after, on the same wires, moved cells' nets left to the route: [llength $misses_after]"
foreach miss $misses_after {
  puts $stream [format "  %8.1f  %s" [lindex $miss 1] [lindex $miss 0]]
}
puts $stream [format "setup WNS at SS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
                $setup_before $setup_after $hold_before $hold_after]
foreach line $unmet {
  puts $stream "unmet: $line"
}
close $stream
puts [exec cat $reports/6_clock_slew.txt]

if {[llength $unmet] || [llength $misses_after]} {
  error "clock_slew: [llength $misses_after] clock network pins are left over $target ps (reports/6_clock_slew.txt)"
}
puts "clock_slew: [llength $plan] plan entries, no clock network pin over $target ps but on the nets of moved cells"
