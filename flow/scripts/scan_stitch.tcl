# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Chains follow the placement of global placement. The placed scan flops are
# cut into vertical strips of equal count, west to east, one chain a strip.
# A chain climbs the western half of its strip row by row and comes back down
# the eastern half, so both of its ends lie near the south pins.
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chain_count} {
  error "scan: $flop_count scan flops for $scan_chain_count chains"
}

set clock_net     [[$block findBTerm clk] getNet]
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} {
  error "scan: no master $scan_lockup_cell"
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The RTL ties scan_out low. The tie buffers go, and the tie cell too once
# nothing else reads it.
set tie_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend tie_nets [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}
foreach net [lsort -unique $tie_nets] {
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {!$readers && ![llength [$net getBTerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]

  # Up the western half and down the eastern half, turning at each row
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $row_height}]
      lappend keyed [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set shift_net  [$input_port getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $shift_net
  }

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }

  # Lockup latch beside the last flop, open while clk is low
  set last_box [[lindex $order end] getBBox]
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  $lockup setLocation [$last_box xMin] [$last_box yMin]
  $lockup setPlacementStatus PLACED
  [$lockup findITerm D]   connect $shift_net
  [$lockup findITerm CLK] connect $clock_net
  [$lockup findITerm Q]   connect [[$block findBTerm "scan_out\[$chain\]"] getNet]

  puts [format "scan: chain %d has %d flops, from x %.1f to %.1f um" $chain [llength $order] \
          [expr {double([lindex $strip 0 1]) / $dbu}] [expr {double([lindex $strip end 1]) / $dbu}]]
}

source flow/scripts/scan_trace.tcl
trace_chains $scan_chain_count scan_lockup_ $build_dir/scan_chains.txt
