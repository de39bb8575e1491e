# ============================================================================
# reports.tcl : timing, clock and area reports of a stage
# ============================================================================

# Slack at each corner, cells and area, with the worst paths
proc stage_report {stage reports} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_ss.txt
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_ff.txt
  report_checks -path_delay min -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_ss.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set cell_count 0
  set cell_area 0.0
  set buffer_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match hold* [$inst getName]]} {
      incr buffer_count
    }
  }

  set summary [open $reports/${stage}_summary.txt w]
  foreach {label corner side} {"setup" ss max "hold" ff min "hold" ss min} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-5s WNS at %s   %9.1f ps" $label [string toupper $corner] $wns]
    puts $summary [format "%-5s TNS at %s   %9.1f ps" $label [string toupper $corner] $tns]
  }
  puts $summary [format "cells             %9d"       $cell_count]
  puts $summary [format "hold buffers      %9d"       $buffer_count]
  puts $summary [format "cell area         %9.1f um2" $cell_area]
  close $summary
  puts "report: $stage"
  puts -nonewline [exec cat $reports/${stage}_summary.txt]
  puts ""
}

# Insertion delay, skew and slew of the clock tree at each corner. The tree
# is walked from each clock port through buffers, inverters and gates, and
# every pin on its nets is read.
proc clock_report {file} {
  set block [ord::get_db_block]
  set out [open $file w]

  # Register arrivals, from the helper that the port budgets use
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-6s %-3s sinks %5d  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
                   $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }

  # Clock network
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  set pins {}
  set buffers 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  # Sinks are register and macro clock pins, the rest is the tree itself.
  set worst [dict create sink {0.0 ""} tree {0.0 ""}]
  set over 0
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_report: $name is not in the timing graph"
    }
    set slew [sta::get_property $pin slew_max]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set kind [expr {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]] ? "tree" : "sink"}]
    if {$kind eq "sink" && $slew > $::clock_slew_limit} {
      incr over
    }
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
  }
  puts $out [format "clock network: %d nets, %d buffers and gates, %d pins" [dict size $seen] $buffers [llength $pins]]
  foreach kind {sink tree} {
    lassign [dict get $worst $kind] slew name
    puts $out [format "worst %s slew over all corners %6.1f ps at %s" $kind $slew $name]
  }
  puts $out [format "clock pins over %.0f ps: %d" $::clock_slew_limit $over]
  puts $out ""
  close $out

  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  report_clock_latency >> $file
  puts -nonewline [exec head -6 $file]
  puts ""
}
