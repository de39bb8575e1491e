# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Every endpoint timed, every register clocked, no loop. Scan outputs are
# not judged until the chains are stitched, as in sign-off's early run.
proc check_constraints {} {
  with_output_to_variable report {
    set ::setup_clean [check_setup -verbose]
  }
  puts -nonewline $report
  if {$::setup_clean} {
    puts "check: constraints complete"
    return
  }
  set faults {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match "*unconstrained endpoint*" $section]} {
        lappend faults $section
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*unconstrained endpoint*" $section]} {
      if {![string match {scan_out\[*\]} $name]} {
        lappend faults "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $faults]} {
    error "check: the constraints leave paths untimed:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "check: constraints complete but for scan outputs of unstitched chains"
}

# Macros lie inside the core, on the manufacturing grid, fixed, and clear of
# each other's halos.
proc check_macros {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set pad_x [expr {round($halo_x * $dbu)}]
  set pad_y [expr {round($halo_y * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 + $pad_x && [$box xMax] + $pad_x > $x1 &&
          [$box yMin] < $y2 + $pad_y && [$box yMax] + $pad_y > $y1} {
        lappend faults "$name overlaps $other_name or its halo"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "check: illegal macro placement:\n  [join $faults "\n  "]"
  }
  puts "check: [llength $boxes] macros legal"
}

# Every supply pin on a net of its kind, and each grid connected. Before
# legalization the cells' own rails are left out of the grid check.
proc check_supplies {nets {placement global}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    set shown [lrange $faults 0 19]
    error "check: [llength $faults] supply pins unconnected:\n  [join $shown "\n  "]"
  }
  set scope [expr {$placement eq "legal" ? {} : {-floorplanning}}]
  foreach net $nets {
    if {[catch {check_power_grid {*}$scope -net $net} message]} {
      error "check: supply grid $net is not connected: $message"
    }
  }
  puts "check: supplies [join $nets {, }] connected"
}
