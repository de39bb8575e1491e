# ============================================================================
# final.tcl : hold round, fill, final database and extracted timing
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
source flow/scripts/scan_trace.tcl
source flow/scripts/parasitics.tcl
read_db $build_dir/6_route.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_route.spef
}

# ----------------------------------------------------------------------------
# Hold round on extracted parasitics
# ----------------------------------------------------------------------------

# Hold paths that the routed parasitics leave under the margin are repaired
# on those parasitics, and only the nets whose pins changed or moved are
# routed again.
set hold_wns 1e9
foreach corner $corners {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set hold_wns [expr {min($hold_wns, $slack)}]
}
puts [format "final: hold WNS %.1f ps on the routed parasitics" $hold_wns]

if {$hold_wns < $hold_margin} {
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  set_dont_use $hold_cells
  detailed_placement

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "final: $rerouted nets rerouted after the hold round"
  global_route -end_incremental
  detailed_route \
    -output_drc $reports/6_final_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
  if {![design_is_routed]} {
    error "final: nets are left unrouted after the hold round"
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Rows carry the implant of the cells beside each gap, so the fill of every
# flavour in use is offered.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $vt_list {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement -verbose

# Every row must be full for the decks.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($row_area - $cell_area) > 0.5 * $dbu * $dbu} {
  error [format "final: rows hold %.1f um2 and cells cover %.1f um2" \
           [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
}
puts "final: every row is filled"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {[info exists scan_chain_count]} {
  trace_chains $scan_chain_count scan_lockup_ $build_dir/scan_chains.txt
  puts "final: $scan_chain_count scan chains traced"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_routed
stage_report 6_final $reports
clock_report $reports/6_final_clock.txt
