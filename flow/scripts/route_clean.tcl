# ============================================================================
# route_clean.tcl : a release 1.1 slice's routed database, free of router
#                   violations
# ============================================================================

# Reads 6_function.odb, the function stage's result, and the router reports
# that the stage wrote (ROUTE_REPORTS, in the order of their runs). Every
# signal net that a violation names loses its wires and is routed again on
# its guides, as the final stage does after its hold round; the router then
# runs even when no net is named, so that reports/6_clean_drc.rpt always
# comes from a run. The stage fails on any violation left, on a report that
# it cannot read in full, and on a violation that names no signal net.
#
# Run slice-eco-4's final stage ended with 160 metal spacing violations
# (gated clock nets against the rails, M1 to M3) after its DRT-1231 retry;
# routing the 109 nets that they name again on the same database ended with
# none after five iterations.
source flow/scripts/load.tcl
read_db $build_dir/6_function.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set route_retry_log      $build_dir/logs/6_clean.log
set route_retry_attempts 6
source flow/scripts/route_retry.tcl

set clean_route_iterations 20

proc worst_hold {} {
  set worst 1e9
  foreach corner $::corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock drivers resized by plan
# ----------------------------------------------------------------------------

# clock_slew.tcl plans clock gates and buffers one size up, or tree buffers
# moved to their loads, where a clock network pin lies over its target at
# SS (CLOCK_SLEW_PLAN). Each is resized or moved here and legalized with
# every other cell locked, and its nets are routed again, first globally
# and then with the rest below. An empty plan changes nothing.
set resized {}
if {[info exists ::env(CLOCK_SLEW_PLAN)] && $::env(CLOCK_SLEW_PLAN) ne ""} {
  set stream [open $::env(CLOCK_SLEW_PLAN)]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {resize move}} {
      error "route_clean: unread line in $::env(CLOCK_SLEW_PLAN): $line"
    }
    lappend resized $line
  }
  close $stream
}
set clock_slew_nets [dict create]
set hold_buffers 0
if {[llength $resized]} {
  set db [ord::get_db]
  # Timing on the wires that clock_slew.tcl extracted from this database
  set ::clock_tree_built 1
  source flow/scripts/read_sdc.tcl
  source $set_rc
  set_dont_use $dont_use_flow
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_clock_slew.spef
  }
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  remove_fillers
  global_route -start_incremental
  set moving {}
  foreach entry $resized {
    lassign $entry kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED FIRM}} {
      error "route_clean: the plan's $name is not a placed cell of the database"
    }
    if {$kind eq "resize"} {
      lassign $entry - - old new
      set master [$db findMaster $new]
      if {[[$inst getMaster] getName] ne $old || $master eq "NULL"} {
        error "route_clean: the plan's $name ($old to $new) does not match the database"
      }
      $inst swapMaster $master
    } else {
      lassign $entry - - x y
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
    lappend moving $inst
    dict set clock_slew_nets $name 1
  }

  # A faster clock gate moves its registers' clock edge: in the trial on
  # the re-implemented final 1.1 slice, the writer's lane 1 gate as ICGx2
  # took hold at FF from 5.8 to 1.2 ps (scan paths into the ring's tail
  # registers). Hold is repaired here as the final stage repairs it, with
  # its margin, on the same wires and the new sizes; the moved buffers'
  # nets keep their old wires in this timing.
  set hold_wns [worst_hold]
  puts [format "route_clean: hold WNS %.1f ps after the plan" $hold_wns]
  if {$hold_wns < $hold_margin} {
    set before_count [llength [$block getInsts]]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_dont_use $hold_cells
    set hold_buffers [expr {[llength [$block getInsts]] - $before_count}]
    puts [format "route_clean: %d hold buffers, hold WNS %.1f ps" $hold_buffers [worst_hold]]
  }

  # Only the plan's cells and the new buffers are legalized.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations [$inst getName]]
        && ![dict exists $clock_slew_nets [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set clock_slew_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation]
          || $inst in $moving} {
        set changed 1
      }
    }
    if {$changed} {
      dict set clock_slew_nets $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach inst $moving {
    lassign [$inst getLocation] x y
    puts [format "route_clean: %s (%s) placed at (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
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
}
puts "route_clean: [llength $resized] clock cells resized or moved, $hold_buffers hold buffers, [dict size $clock_slew_nets] nets routed again for them"

# Each violation as {type layer nets}, with the names as the router writes
# them (bus bits escaped, as findNet takes them).
proc read_route_report {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer (\S+)}
  set found {}
  foreach {- kind sources layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    lappend found [list $kind $layer $nets]
  }
  if {[llength $found] != $count} {
    error "route_clean: $report holds $count violations, of which [llength $found] were read"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Nets named by the function stage's router reports
# ----------------------------------------------------------------------------

if {![info exists ::env(ROUTE_REPORTS)] || ![llength $::env(ROUTE_REPORTS)]} {
  error "route_clean: ROUTE_REPORTS names no router report of the function stage"
}
set reroute [dict create]
set summary {}
foreach report $::env(ROUTE_REPORTS) {
  if {![file exists $report]} {
    error "route_clean: router report $report is missing"
  }
  set violations [read_route_report $report]
  lappend summary [format "%-48s %6d violations" [file tail $report] [llength $violations]]
  foreach violation $violations {
    lassign $violation kind layer nets
    set signal 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_clean: $report names net $name, which the database does not hold"
      }
      if {![$net isSpecial]} {
        dict set reroute $name 1
        set signal 1
      }
    }
    if {!$signal} {
      error "route_clean: a $kind violation on $layer in $report names no signal net"
    }
  }
}

set rerouted 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route_clean: $rerouted nets lose their wires and are routed again"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

file delete -force $reports/6_clean_drc.rpt
detailed_route \
  -output_drc $reports/6_clean_drc.rpt \
  -droute_end_iter $clean_route_iterations \
  -verbose 1
if {![file exists $reports/6_clean_drc.rpt]} {
  error "route_clean: the router wrote no report"
}
set left [llength [read_route_report $reports/6_clean_drc.rpt]]
lappend summary [format "%-48s %6d violations" 6_clean_drc.rpt $left]
if {![design_is_routed]} {
  error "route_clean: nets are left unrouted"
}

set stream [open $reports/6_clean.txt w]
puts $stream "router reports read, and the stage's own"
puts $stream [join $summary \n]
puts $stream "nets routed again: $rerouted"
if {[llength $resized]} {
  puts $stream "clock cells resized or moved by plan: [llength $resized], hold buffers: $hold_buffers, nets routed again for them: [dict size $clock_slew_nets]"
}
close $stream

if {$left} {
  error "route_clean: $left router violations are left (reports/6_clean_drc.rpt)"
}

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
puts "route_clean: $rerouted nets routed again, no router violation left"
