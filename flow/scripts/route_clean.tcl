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
close $stream

if {$left} {
  error "route_clean: $left router violations are left (reports/6_clean_drc.rpt)"
}

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
puts "route_clean: $rerouted nets routed again, no router violation left"
