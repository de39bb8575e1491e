# ============================================================================
# hold_round.tcl : a hold round on the extracted wires of a release 1.1
#                  slice whose clock cells the clock-slew plan changed
# ============================================================================

# Runs after route_clean.tcl and the extraction, only when the plan of
# clock_slew.tcl was not empty. route_clean.tcl repairs hold on the wires
# extracted before the plan, on which the moved tree buffers keep their old
# wires; in the trial on the re-implemented final 1.1 slice its clean route
# then left hold at FF at 3.3 ps (from the ring's tail registers to bank
# 0's write registers, whose leaves the moved buffer clocks), under the
# slice's own 6 ps. Here hold is timed on the routed wires, and where it
# lies under that margin it is repaired as the final stage repairs it,
# with every cell but the new buffers locked; the nets whose pins changed
# are routed again. The stage fails on any router violation left.
source flow/scripts/load.tcl
read_db $build_dir/6_final.odb
set block   [ord::get_db_block]
set reports $build_dir/reports
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

set route_retry_log      $build_dir/logs/6_hold_round.log
set route_retry_attempts 6
source flow/scripts/route_retry.tcl

# The slice's own hold margin (specification, section 8.2), as the ECO
# stage's target
set hold_target 6.0

proc worst_hold {} {
  set worst 1e9
  foreach corner $::corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

set hold_before  [worst_hold]
set setup_before [worst_setup]
puts [format "hold_round: hold WNS %.1f ps, setup WNS %.1f ps at SS on the routed wires" $hold_before $setup_before]
set buffers 0
set rerouted 0
file delete -force $reports/6_hold_drc.rpt
if {$hold_before < $hold_target} {
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  remove_fillers
  set before_count [llength [$block getInsts]]
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  set_dont_use $hold_cells
  set buffers [expr {[llength [$block getInsts]] - $before_count}]

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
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
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$changed} {
      incr rerouted
    }
  }
  global_route -end_incremental
  set fill_masters {}
  foreach cell $fill_cells {
    foreach vt $vt_list {
      lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
    }
  }
  filler_placement [lsort -unique $fill_masters]
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $reports/6_hold_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
  if {![design_is_routed]} {
    error "hold_round: nets are left unrouted"
  }
} else {
  # No route: an empty report stands for the stage's router.
  close [open $reports/6_hold_drc.rpt w]
}

set stream [open $reports/6_hold_round.txt w]
puts $stream [format "hold WNS on the routed wires %.1f ps (target %.1f ps), setup WNS at SS %.1f ps" \
                $hold_before $hold_target $setup_before]
puts $stream "hold buffers: $buffers, nets routed again: $rerouted"
close $stream
puts [exec cat $reports/6_hold_round.txt]

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
