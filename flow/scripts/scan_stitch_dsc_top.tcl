# ============================================================================
# scan_stitch_dsc_top.tcl : top scan segments stitched by location
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan_trace_dsc_top.tcl
read_db $build_dir/4_gpl.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set lockup_master [$db findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} {
  error "scan: no master $scan_lockup_cell"
}

# Port behind a clock pin, through clock buffers, inverters and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach name {CLK A} {
        set input [[$iterm getInst] findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set clk_flops  {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk     { lappend clk_flops $item }
    hclk    { lappend hclk_flops $item }
    default { error "scan: [$inst getName] is clocked from '$port'" }
  }
}
puts "scan: [llength $clk_flops] clk and [llength $hclk_flops] hclk scan flops"
if {[llength $clk_flops] < $top_scan_chains || [llength $hclk_flops] < 2} {
  error "scan: too few scan flops for the chains"
}

# ----------------------------------------------------------------------------
# Chain 8 ports
# ----------------------------------------------------------------------------

# The RTL ties scan_out[8] low and leaves scan_in[8] unread. The port gets a
# net of its own, and the tie cell goes once nothing else reads it.
set hclk_in  [$block findBTerm "scan_in\[$top_scan_hclk_chain\]"]
set hclk_out [$block findBTerm "scan_out\[$top_scan_hclk_chain\]"]
set tie_net  [$hclk_out getNet]
$hclk_out disconnect
set hclk_out_net [odb::dbNet_create $block "scan_out_$top_scan_hclk_chain"]
$hclk_out connect $hclk_out_net
if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
  set readers 0
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } else {
      lappend ties [$iterm getInst]
    }
  }
  if {!$readers} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}
if {[$hclk_in getNet] eq "NULL"} {
  $hclk_in connect [odb::dbNet_create $block "scan_in_$top_scan_hclk_chain"]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Stitch a list of flops from a net and end on a lockup latch that drives
# the given net.
proc stitch {name flops from_net clock_net out} {
  global block lockup_master
  set net $from_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set last_box [[lindex $flops end] getBBox]
  set lockup [odb::dbInst_create $block $lockup_master $name]
  $lockup setLocation [$last_box xMin] [$last_box yMin]
  $lockup setPlacementStatus PLACED
  [$lockup findITerm D]   connect $net
  [$lockup findITerm CLK] connect $clock_net
  [$lockup findITerm Q]   connect $out
}

# Clock gate that drives a flop's clock pin, empty for a free flop. Before
# the tree the gate's output net reaches the flops directly.
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# A shift hop between flops on different clock branches needs hold buffers
# for the skew between them: in run route-1 they took 3,100 of the 3,650
# hold buffers, on the FIFO entries' scan inputs. The flops behind each
# clock gate therefore stay together, as one unit at their mean place, and
# go whole to the shortest lane. The free clk flops are taken west to east
# in groups of eight, and the flops of each group go to the eight chains by
# height. Units are taken west to east, and each chain is then a lane along
# the spine, stitched east to west from the tail slice to the west edge.
set clk_net [[$block findBTerm clk] getNet]
set gated [dict create]
set free {}
foreach item $clk_flops {
  set gate [clock_gate [lindex $item 0]]
  if {$gate eq ""} {
    lappend free $item
  } else {
    dict lappend gated $gate $item
  }
}
set units {}
set ordered [lsort -integer -index 1 $free]
for {set first 0} {$first < [llength $ordered]} {incr first $top_scan_chains} {
  set group [lsort -integer -index 2 [lrange $ordered $first [expr {$first + $top_scan_chains - 1}]]]
  set sum 0
  foreach item $group {
    incr sum [lindex $item 1]
  }
  lappend units [list free [expr {$sum / [llength $group]}] $group]
}
dict for {gate items} $gated {
  set sum 0
  foreach item $items {
    incr sum [lindex $item 1]
  }
  lappend units [list gated [expr {$sum / [llength $items]}] [lsort -integer -index 1 $items]]
}
set lanes [dict create]
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  dict set lanes $chain {}
}
foreach unit [lsort -integer -index 1 $units] {
  lassign $unit kind - items
  if {$kind eq "free"} {
    set chain 0
    foreach item $items {
      dict lappend lanes $chain [lindex $item 0]
      incr chain
    }
  } else {
    set shortest 0
    for {set chain 1} {$chain < $top_scan_chains} {incr chain} {
      if {[llength [dict get $lanes $chain]] < [llength [dict get $lanes $shortest]]} {
        set shortest $chain
      }
    }
    foreach item $items {
      dict lappend lanes $shortest [lindex $item 0]
    }
  }
}
puts "scan: [llength $free] free clk flops, [dict size $gated] clock gates with [expr {[llength $clk_flops] - [llength $free]}] flops"

# The segments follow the last slice of each chain, so that every slice pin
# keeps the RTL's connection and only the scan_out ports are rewired.
set tail [$block findInst $top_scan_tail_slice]
if {$tail eq "NULL"} {
  error "scan: no instance $top_scan_tail_slice"
}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  set slice_output [$tail findITerm "scan_out\[$chain\]"]
  set downstream [$slice_output getNet]
  if {$downstream eq "NULL"} {
    error "scan: $top_scan_tail_slice/scan_out\[$chain\] is not connected"
  }
  $slice_output disconnect
  set from [odb::dbNet_create $block scan_tail_${chain}]
  $slice_output connect $from
  set flops [lreverse [dict get $lanes $chain]]
  stitch scan_lockup_$chain $flops $from $clk_net $downstream
  puts "scan: chain $chain has [llength $flops] top flops after $top_scan_tail_slice"
}

# The slice chains pass from u_slice_2, at the east end of the upper row,
# to u_slice_3, at the west end of the lower row, along the spine. Relays
# spaced evenly along that hop keep its slew within the limit.
set relay_master [$db findMaster $top_scan_relay_cell]
lassign $top_scan_hop from_slice to_slice
set hop_from [$block findInst $from_slice]
set hop_to   [$block findInst $to_slice]
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  set source [$hop_from findITerm "scan_out\[$chain\]"]
  set sink   [$hop_to findITerm "scan_in\[$chain\]"]
  set net    [$sink getNet]
  # Timing-driven placement may have buffered the hop already. The relays
  # follow its last buffer.
  set walk    $net
  set reached 0
  set start   ""
  while {$walk ne "NULL"} {
    set driver ""
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$start eq ""} {
      set start [$driver getBBox]
    }
    if {$driver eq $source} {
      set reached 1
      break
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set walk [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    error "scan: $from_slice/scan_out\[$chain\] does not drive $to_slice/scan_in\[$chain\] through buffers"
  }
  set end [$sink getBBox]
  set start_x [expr {([$start xMin] + [$start xMax]) / 2}]
  set start_y [expr {([$start yMin] + [$start yMax]) / 2}]
  set end_x   [expr {([$end xMin] + [$end xMax]) / 2}]
  set end_y   [expr {([$end yMin] + [$end yMax]) / 2}]
  $sink disconnect
  for {set relay 1} {$relay <= $top_scan_hop_relays} {incr relay} {
    set share [expr {double($relay) / ($top_scan_hop_relays + 1)}]
    set inst [odb::dbInst_create $block $relay_master scan_hop_${chain}_$relay]
    $inst setLocation [expr {round($start_x + $share * ($end_x - $start_x))}] \
      [expr {round($start_y + $share * ($end_y - $start_y))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block scan_hop_net_${chain}_$relay]
    [$inst findITerm Y] connect $net
  }
  $sink connect $net
}
puts "scan: $top_scan_hop_relays relays on each of the $top_scan_chains hops from $from_slice to $to_slice"

# The hclk chain runs east along the southern half of the AHB slave and
# back west along the northern half.
set hclk_net [[$block findBTerm hclk] getNet]
set by_height [lsort -integer -index 2 $hclk_flops]
set half [expr {[llength $by_height] / 2}]
set order {}
foreach item [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]] {
  lappend order [lindex $item 0]
}
foreach item [lsort -integer -decreasing -index 1 [lrange $by_height $half end]] {
  lappend order [lindex $item 0]
}
stitch scan_lockup_$top_scan_hclk_chain $order [$hclk_in getNet] $hclk_net $hclk_out_net
puts "scan: chain $top_scan_hclk_chain has [llength $order] hclk flops"

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

global_connect
trace_top_chains $top_scan_chains scan_lockup_ $slice_master \
  $slice_build/scan_chains.txt $build_dir/scan_chains.txt
write_db $build_dir/4_gpl.odb
