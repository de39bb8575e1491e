# ============================================================================
# cts_final.tcl : final slice's clock tree, leaf buffers at their registers
# ============================================================================

# On the final revision's first build (final-route-1) the tree builder left
# the leaf buffer of a g_tap[2] gated clock 40 um from its 14 registers west
# of bank 0. Its net ran 71 um on M2 and M3, and sign-off read 76.0 ps at
# their clock pins against the 60 ps limit. Before the tree is legalized,
# each leaf buffer further than the reach from its loads' centroid is moved
# there. The reach is the tree builder's cluster diameter.
set cts_leaf_reach   20
set cts_leaves_moved 0

proc move_leaf_buffers {args} {
  if {$::cts_leaves_moved} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [sta::find_pin "[$inst getName]/A"]
    if {$input eq "" || $input eq "NULL" || ![sta::is_clock $input]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # The bank clock buffers already stand at the banks' clock pins.
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [$master isBlock]} {
        set leaf 0
      }
      lappend loads $iterm
    }
    if {!$leaf || ![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$distance > $::cts_leaf_reach} {
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus PLACED
      puts [format "cts: %s moved %.1f um to its %d loads" [$inst getName] $distance [llength $loads]]
      incr moved
    }
  }
  puts "cts: $moved leaf buffers moved to their loads"
  set ::cts_leaves_moved 1
}

# The first legalization in cts.tcl follows the tree and the bank clocks.
trace add execution detailed_placement enter move_leaf_buffers

source flow/scripts/cts.tcl
