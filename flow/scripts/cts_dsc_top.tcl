# ============================================================================
# cts_dsc_top.tcl : top clock trees, slice clock taps and repair
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Slice clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts the slices on a macro tree of its own and balances it
# coarsely against their model's insertion delay. Their clock pins come off
# here and are tapped by hand below.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set pin [$inst findITerm $cts_slice_clock_pin]
    lappend slices $inst
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The tree builder's repair buffers the net from a clock port like any long
# net: on route-5 its first buffer stood 93 um from the clk pin and read
# 87.5 ps at SS from the chip's driver. Each port's first buffer is moved to
# its pin, and the relays below take the span that follows.
set core [$block getCoreArea]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "cts: [$inst getName] moved to the $port pin"
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder takes each clock gate for a sink and balances its input
# against the free registers, without the subtree that the gate drives: the
# aggregator's FIFO entries came out up to 75 ps after the free registers
# (run route-1). Each gate is moved here to the tree net whose arrival brings
# the mean of its registers to that of the free ones.

# Arrival of a pin's rising clock at SS in ps, empty where clk has none
proc clock_arrival_ss {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk ss]]
}

# Nets of the clk tree from the port through buffers and inverters only,
# and the register clock pins that hang on them
proc free_clock_tree {block} {
  set nets {}
  set sinks {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return [list $nets $sinks]
}

# Register clock pins below a gate's output, through the buffers of its
# subtree
proc gated_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival_ss {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival_ss $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Output pin of a net's driver and its location, empty for the port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

lassign [free_clock_tree $block] free_nets free_sinks
set free_mean [mean_arrival_ss $free_sinks]
if {$free_mean eq ""} {
  error "cts: no free register of clk carries an arrival"
}
set dbu [$block getDbUnitsPerMicron]

# Driver arrival and place of every free net, read once: moving a gate
# changes them by a few picoseconds only.
set sources {}
foreach net $free_nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign $driver name x y
  set arrival [clock_arrival_ss $name]
  if {$arrival ne ""} {
    lappend sources [list $net $arrival $x $y]
  }
}

set gate_log [open $build_dir/reports/5_cts_gates.txt w]
puts $gate_log [format "free registers: %d, mean arrival at SS %.1f ps" [llength $free_sinks] $free_mean]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  if {$old_net eq "NULL" || [lsearch -exact $free_nets $old_net] < 0} {
    continue
  }
  set name [$inst getName]
  set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
  set before [mean_arrival_ss $sinks]
  set gate_in [clock_arrival_ss $name/CLK]
  if {$before eq "" || $gate_in eq ""} {
    continue
  }
  if {abs($before - $free_mean) <= $cts_gate_tolerance} {
    puts $gate_log [format "%-56s %3d registers at %6.1f ps, kept" $name [llength $sinks] $before]
    flush $gate_log
    continue
  }
  # Wanted arrival at the gate's input, and the sources ranked by the
  # arrival their wire would give it at 0.1 ps/um
  set wanted [expr {$gate_in + $free_mean - $before}]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach source $sources {
    lassign $source net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $cts_gate_reach || $net eq $old_net} {
      continue
    }
    set guess [expr {$arrival + 0.1 * $distance}]
    lappend ranked [list [expr {abs($guess - $wanted)}] $net]
  }
  set best [list $before $old_net]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$cts_gate_tries - 1}]] {
    set net [lindex $candidate 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set after [mean_arrival_ss $sinks]
    if {$after ne "" && abs($after - $free_mean) < abs([lindex $best 0] - $free_mean)} {
      set best [list $after $net]
    }
    # The first source that lands within the tolerance ends the search.
    if {abs([lindex $best 0] - $free_mean) <= $cts_gate_tolerance} {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  if {[lindex $best 1] ne $old_net} {
    incr moved
  }
  puts $gate_log [format "%-56s %3d registers at %6.1f ps, now %6.1f ps from %s" \
                    $name [llength $sinks] $before [lindex $best 0] [[lindex $best 1] getName]]
  flush $gate_log
}
puts $gate_log [format "gates moved: %d" $moved]

# Tree buffers whose every gate moved away drive nothing now (11 leaf
# buffers and a delay buffer in run route-2). They go, and so do buffers
# that fed only them.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [lsearch -exact $free_nets [$input getNet]] < 0} {
      continue
    }
    set output [$inst findITerm Y]
    set loads 0
    if {[$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [[$output getNet] getBTerms]]
    }
    if {!$loads} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    puts $gate_log "removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
estimate_parasitics -placement
puts $gate_log [format "idle tree buffers removed: %d" $removed]
close $gate_log
puts "cts: $moved clock gates moved to balance their registers with the free ones, $removed idle tree buffers removed"

# ----------------------------------------------------------------------------
# Slice clock taps
# ----------------------------------------------------------------------------

# Insertion delay inside the slice at SS, midway between the earliest and the
# latest register, as its timing model gives it.
set model [open [lindex [dict get $macro_libs ss] 0]]
set text [read $model]
close $model
set slice_insertion {}
foreach kind {min max} {
  if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          [regsub -all {\s*:\s*} $text {}] -> value]} {
    error "cts: no ${kind}_clock_tree_path in the SS model of $slice_master"
  }
  lappend slice_insertion $value
}
set slice_insertion [expr {([lindex $slice_insertion 0] + [lindex $slice_insertion 1]) / 2}]

# The net where the tree begins: the port's net, followed through the
# single buffers that the port's repair put in front of the tree
set root_net [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set root_x [expr {round($core_margin * $dbu)}]
set root_y [expr {round(($slice_south + $slice_height + $spine_height / 2) * $dbu)}]
set tap_master [[ord::get_db] findMaster $cts_slice_buffer]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set box [$iterm getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# With the slices' insertion taken from their routed wires (203 ps at SS),
# the tree reaches the east slices too late for the registers' mean: run
# route-3 left them 50 to 80 ps late. A trunk of relays along the spine
# therefore carries the undelayed root to the east end, the slices are hung
# as early as they can be, and the registers are then delayed at the root
# until their mean is the latest slice pin plus the slice's insertion.
set trunk_end_x 0
foreach inst $slices {
  set box [[$inst findITerm $cts_slice_clock_pin] getBBox]
  set trunk_end_x [expr {max($trunk_end_x, ([$box xMin] + [$box xMax]) / 2)}]
}
set spine_y [expr {round(($slice_south + $slice_height + $spine_height / 2) * $dbu)}]
set trunk_length [expr {(abs($trunk_end_x - $root_x) + abs($spine_y - $root_y)) / double($dbu)}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $cts_trunk_spacing)))}]
set trunk_net $root_net
set trunk_cells {}
for {set index 1} {$index <= $trunk_count} {incr index} {
  set share [expr {double($index) / $trunk_count}]
  set inst [odb::dbInst_create $block $tap_master clock_trunk_$index]
  $inst setLocation [expr {round($root_x + $share * ($trunk_end_x - $root_x))}] \
    [expr {$spine_y - [$tap_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$index]
  $trunk_net setSigType CLOCK
  [$inst findITerm Y] connect $trunk_net
  lappend trunk_cells $inst
}
estimate_parasitics -placement
puts [format "cts: clock trunk of %d relays over %.0f um from %s" $trunk_count $trunk_length [$root_net getName]]

# Every net of the clk tree is a candidate source, ranked by the arrival that
# a tap buffer at the slice pin would see from it: the driver's arrival, the
# buffer and an allowance for the wire of 0.1 ps/um.
proc clock_tree_nets {block} {
  set nets {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Tap fed from a source net, directly or through the relay at x, y
proc hang_tap {tap relay relay_net net distance x y} {
  [$tap findITerm A] disconnect
  [$relay findITerm A] disconnect
  if {$distance > $::cts_slice_relay_distance} {
    $relay setLocation $x $y
    [$relay findITerm A] connect $net
    [$tap findITerm A] connect $relay_net
  } else {
    [$tap findITerm A] connect $net
  }
}

# The tap buffer sits at the slice pin. A source further away than the
# relay distance feeds it through a second buffer halfway, to keep the
# slew at the tap within the clock limit.
set taps {}
foreach inst $slices {
  set name  [$inst getName]
  set pin   [$inst findITerm $cts_slice_clock_pin]
  set box   [$pin getBBox]
  set tap       [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  set tap_net   [odb::dbNet_create $block ${name}_clock]
  set relay     [odb::dbInst_create $block $tap_master ${name}_clock_relay]
  set relay_net [odb::dbNet_create $block ${name}_clock_feed]
  $tap_net setSigType CLOCK
  $relay_net setSigType CLOCK
  $tap setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$tap_master getWidth] / 2}] [$box yMin]
  $tap setPlacementStatus PLACED
  $relay setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  [$relay findITerm Y] connect $relay_net
  $pin connect $tap_net
  dict set taps $name [list $inst $tap $relay $relay_net]
}

# Each slice is hung on the candidate, of the eight best guesses, whose
# measured arrival at its pin comes nearest the target.
proc choose_taps {block taps target} {
  set nets [clock_tree_nets $block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals {}
  dict for {name parts} $taps {
    lassign $parts inst tap relay relay_net
    set box   [[$inst findITerm $::cts_slice_clock_pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set own [list [[$tap findITerm Y] getNet] $relay_net]
    set ranked {}
    foreach net $nets {
      if {$net in $own} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          set driver_box [$iterm getBBox]
        }
      }
      if {$driver eq "" || [string match *_clock_* [lindex [split $driver /] 0]]} {
        continue
      }
      set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
      set driver_arrival [clock_arrival_ss $driver]
      if {$driver_arrival eq "" || $distance > $::cts_slice_tap_reach} {
        continue
      }
      set guess [expr {$driver_arrival + 20.0 * (1 + ($distance > $::cts_slice_relay_distance)) + 0.1 * $distance}]
      lappend ranked [list [expr {abs($guess - $target)}] $net $distance $driver_x $driver_y]
    }
    if {![llength $ranked]} {
      error "cts: no clk tree net within $::cts_slice_tap_reach um of $name carries an arrival"
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
      lassign $candidate - net distance driver_x driver_y
      set middle_x [expr {($driver_x + $pin_x) / 2}]
      set middle_y [expr {($driver_y + $pin_y) / 2}]
      hang_tap $tap $relay $relay_net $net $distance $middle_x $middle_y
      estimate_parasitics -placement
      set arrival [clock_arrival_ss "$name/$::cts_slice_clock_pin"]
      if {$arrival eq ""} {
        error "cts: no clk arrival at $name/$::cts_slice_clock_pin"
      }
      if {![llength $best] || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $net $distance $middle_x $middle_y]
      }
    }
    lassign $best arrival net distance middle_x middle_y
    hang_tap $tap $relay $relay_net $net $distance $middle_x $middle_y
    dict set arrivals $name [list $arrival [$net getName] $distance]
  }
  estimate_parasitics -placement
  return $arrivals
}

# Earliest pin of each slice, then the registers delayed at the root
set earliest [choose_taps $block $taps -1000.0]
set latest_pin 0.0
dict for {name found} $earliest {
  set latest_pin [expr {max($latest_pin, [lindex $found 0])}]
}
set wanted_mean [expr {$latest_pin + $slice_insertion}]
set register_mean [mean_clock_arrival clk ss]
puts [format "cts: slices at the earliest by %.1f ps, top registers at %.1f ps, wanted at %.1f ps" \
        $latest_pin $register_mean $wanted_mean]

set delay_net $root_net
set delay_cells 0
while {$register_mean < $wanted_mean - $cts_gate_tolerance / 2.0 && $delay_cells < $cts_register_delay_cells} {
  incr delay_cells
  set inst [odb::dbInst_create $block $tap_master clock_delay_$delay_cells]
  $inst setLocation $root_x [expr {$root_y - [$tap_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set next [odb::dbNet_create $block clock_delay_net_$delay_cells]
  $next setSigType CLOCK
  foreach iterm [$delay_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getName]
    if {[string match clock_trunk_* $load] || [string match *_clock_tap $load] || [string match *_clock_relay $load]} {
      continue
    }
    $iterm disconnect
    $iterm connect $next
  }
  [$inst findITerm A] connect $delay_net
  [$inst findITerm Y] connect $next
  set delay_net $next
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk ss]
}
puts [format "cts: %d delay buffers at the root bring the top registers to %.1f ps" $delay_cells $register_mean]

# Taps to the registers' mean less the slice's insertion
set target [expr {$register_mean - $slice_insertion}]
set chosen [choose_taps $block $taps $target]
dict for {name found} $chosen {
  lassign $found arrival net distance
  lassign [dict get $taps $name] inst tap relay relay_net
  if {$distance <= $cts_slice_relay_distance} {
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $relay_net
  }
  puts [format "cts: %s clocked from %s (%.0f um away%s) at %.1f ps, %+.1f ps from the target" \
          $name $net $distance [expr {$distance > $cts_slice_relay_distance ? ", relayed" : ""}] \
          $arrival [expr {$arrival - $target}]]
}

# Trunk relays that no tap uses are taken off again, from the east end.
foreach inst [lreverse $trunk_cells] {
  set output [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    break
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The tree builder takes its slew limit from the kit (320 ps). A leaf buffer
# fed over 90 um of wire from a level buffer in a channel left 61.5 ps at top
# register clock pins at SS after routing, 3 ps more than here (run route-3).
# A tree buffer whose clock pins read more than the target gets the next
# size up.
proc clock_buffers {block} {
  set pending {}
  foreach port {clk hclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen {}
  set buffers {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $buffers
}

# Worst slew at SS over the clock pins that a net drives, every clock pin
# counted: registers, gates, buffers and the slices
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} {
      set worst [expr {max($worst, [sta::get_property $pin slew_max])}]
    }
  }
  return $worst
}

# A span too long for the largest buffer is shortened on each tree net
# whose clock pins read over the target. Loads whose centroid lies further
# than the relay span from the driver get a relay halfway (the root delay
# buffers stood 89 um from the root buffer on route-5, 86.4 ps at SS).
# Otherwise the loads beyond the span are split at the driver, and each
# side gets a copy of the driver beside it (on route-7's tree with relays,
# one BUFx16f drove aggregator FIFO gates 12 um and 88 um away, 78.8 ps at
# the far one, and another 12 leaf buffers 44 to 58 um around it, 59.5 ps).
# A side whose centroid lies a span or more away is fed through a relay
# halfway. Route-8 placed each copy at its side's centroid, on the driver's
# input net: that net then ran 85 to 88 um to the copy, and the routed
# copies' inputs read up to 96.2 ps at SS, where the placement wires had
# read under 52 ps. The upsizing that follows takes what is left.
proc load_centroid {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Loads of one side moved to a source net at x, y, through a relay halfway
# when their centroid lies a span or more away.
proc feed_side {block side far_x far_y source x y} {
  set distance [expr {abs($far_x - $x) + abs($far_y - $y)}]
  if {$distance < $::span} {
    move_loads $side $source
    return ""
  }
  set relay [odb::dbInst_create $block $::relay_master clock_relay_span_$::relays]
  set relay_net [odb::dbNet_create $block clock_relay_span_net_$::relays]
  $relay_net setSigType CLOCK
  $relay setLocation [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]
  $relay setPlacementStatus PLACED
  move_loads $side $relay_net
  [$relay findITerm A] connect $source
  [$relay findITerm Y] connect $relay_net
  incr ::relays
  return [format ", through relay %d halfway" [expr {$::relays - 1}]]
}

# Distance from a driver to its furthest clock load other than a slice's tap
proc load_reach {net x y} {
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $reach
}

set relay_master [[ord::get_db] findMaster $cts_slice_buffer]
set span [expr {$cts_relay_span * $dbu}]
# Distance rule: a net is split when any clock load lies further than the
# span from its driver, whatever the placement wires' slew reads. On
# route-9 the three clock pins left over 60 ps at SS after routing (63.9 to
# 67.5 ps) were far loads of relays, 68 to 72 um away, with the nets' other
# loads at 16 to 31 um; the placement wires read them under 52 ps, and the
# global routes of the same build read 60.5 to 79.5 ps. With a rule at one
# and a half spans (trial route-10), the global routes still read 56 to
# 60 ps at the loads of two nets reaching 55 to 56 um.
set reach_limit $span
set relays 0
set copies 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach inst [clock_buffers $block] {
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[load_slew $net] <= $cts_sink_slew_target && [load_reach $net $x $y] <= $reach_limit} {
      continue
    }
    set loads {}
    set far {}
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        # The slices' taps have relays of their own.
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set block_load 1
        }
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $span} {
          lappend far $iterm
        }
      }
    }
    if {![llength $far] || $block_load} {
      continue
    }
    lassign [load_centroid $loads] centre_x centre_y
    if {abs($centre_x - $x) + abs($centre_y - $y) >= $span} {
      set relay [odb::dbInst_create $block $relay_master clock_relay_span_$relays]
      set relay_net [odb::dbNet_create $block clock_relay_span_net_$relays]
      $relay_net setSigType CLOCK
      $relay setLocation [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]
      $relay setPlacementStatus PLACED
      move_loads $loads $relay_net
      [$relay findITerm A] connect $net
      [$relay findITerm Y] connect $relay_net
      puts [format "cts: relay %d halfway on %s, %.0f um to its loads" $relays [$net getName] \
              [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]]
      incr relays
      incr changed
      continue
    }
    # Far loads are split at the driver along their wider spread. Each side
    # whose centroid lies over half the span away gets a copy of the driver
    # beside it, fed from the driver's input. With no near load left, the
    # driver itself keeps the last side.
    set spread_x 0
    set spread_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr spread_x [expr {abs($load_x - $x)}]
      incr spread_y [expr {abs($load_y - $y)}]
    }
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set origin [lindex [list $x $y] $axis]
    set low {}
    set high {}
    foreach iterm $far {
      if {[lindex [[$iterm getInst] getLocation] $axis] < $origin} {
        lappend low $iterm
      } else {
        lappend high $iterm
      }
    }
    set sides {}
    foreach side [list $low $high] {
      if {![llength $side]} {
        continue
      }
      lassign [load_centroid $side] far_x far_y
      if {abs($far_x - $x) + abs($far_y - $y) >= $span / 2} {
        lappend sides [list $side $far_x $far_y]
      }
    }
    if {![llength $sides]} {
      continue
    }
    set master [$inst getMaster]
    set near_count [expr {[llength $loads] - [llength $far]}]
    set index 0
    foreach entry $sides {
      lassign $entry side far_x far_y
      incr index
      if {$near_count == 0 && $index == [llength $sides]} {
        set how [feed_side $block $side $far_x $far_y $net $x $y]
        puts [format "cts: %s (%s) keeps its last %d loads, %.0f um away%s" [$inst getName] \
                [$master getName] [llength $side] \
                [expr {(abs($far_x - $x) + abs($far_y - $y)) / double($dbu)}] $how]
        continue
      }
      set copy [odb::dbInst_create $block $master clock_copy_$copies]
      set copy_net [odb::dbNet_create $block clock_copy_net_$copies]
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      set how [feed_side $block $side $far_x $far_y $copy_net $x $y]
      puts [format "cts: copy %d of %s (%s) for %d of its %d loads, %.0f um away%s" $copies \
              [$inst getName] [$master getName] [llength $side] [llength $loads] \
              [expr {(abs($far_x - $x) + abs($far_y - $y)) / double($dbu)}] $how]
      incr copies
    }
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $relays relays and $copies driver copies on long clock spans"

# A buffer at its largest size that still drives its clock pins over the
# target hands half its loads, split at the median of their wider spread,
# to a copy beside it on its input net. On route-10 (trial) a BUFx16f drove
# eight loads within 36 um, four of them copies of its loads' drivers, at
# 57.5 ps on global routes.
proc split_loads {block inst net worst} {
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
  }
  set master [$inst getMaster]
  if {$input eq "NULL" || [llength $loads] < 2} {
    puts [format "cts: %s (%s) drives clock pins at %.1f ps and has no larger size" [$inst getName] \
            [$master getName] $worst]
    return 0
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half {}
  foreach entry [lrange $keyed [expr {[llength $keyed] / 2}] end] {
    lappend half [lindex $entry 1]
  }
  lassign [$inst getLocation] x y
  set copy [odb::dbInst_create $block $master clock_copy_$::copies]
  set copy_net [odb::dbNet_create $block clock_copy_net_$::copies]
  $copy_net setSigType CLOCK
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  move_loads $half $copy_net
  puts [format "cts: %s (%s) drives clock pins at %.1f ps at its largest size; copy %d beside it takes %d of its %d loads" \
          [$inst getName] [$master getName] $worst $::copies [llength $half] [llength $loads]]
  incr ::copies
  return 1
}

proc upsize_tree {block {wires -placement}} {
  set upsized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach inst [clock_buffers $block] {
      set master [[$inst getMaster] getName]
      if {![regexp {^BUF(x[0-9p]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set worst [load_slew $net]
      if {$worst <= $::cts_sink_slew_target} {
        continue
      }
      set next [dict get $::cts_upsize $size]
      if {$next eq ""} {
        if {[split_loads $block $inst $net $worst]} {
          incr changed
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster BUF${next}_ASAP7_75t_$vt]
      puts [format "cts: %s from %s to BUF%s, clock pins at %.1f ps" [$inst getName] $master $next $worst]
      incr changed
    }
    if {!$changed} {
      break
    }
    incr upsized $changed
    estimate_parasitics $wires
  }
  return $upsized
}

puts "cts: [upsize_tree $block] tree buffers upsized or split for clock pin slew"

# ----------------------------------------------------------------------------
# Legal placement and constraints on the built tree
# ----------------------------------------------------------------------------

detailed_placement
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
estimate_parasitics -placement

# Legalization moves the new relays and copies off their centroids, so the
# sizing is taken again.
if {[upsize_tree $block]} {
  detailed_placement
  estimate_parasitics -placement
}

# The placement wires take every clock net on M5, but the global router
# puts them on M4 to M7 and round obstacles: on route-10 (trial) the global
# routes read 56 to 60 ps at the inputs of the copies and level buffers on
# one net of 8 loads within 36 um, which the placement wires read under
# 52 ps. The tree is therefore routed globally here and its buffers sized
# once more on those routes; the routes themselves are made again by the
# global route stage.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
pin_access
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set routed_upsized [upsize_tree $block -global_routing]
puts "cts: $routed_upsized tree buffers upsized or split on global routes"
if {$routed_upsized} {
  detailed_placement
}
estimate_parasitics -placement
set over_target 0
set over_limit  0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr over_target [expr {$slew > $cts_sink_slew_target}]
  incr over_limit  [expr {$slew > $clock_slew_limit}]
}
puts "cts: clock pins over $cts_sink_slew_target ps: $over_target, over $clock_slew_limit ps: $over_limit"
clock_report $reports/5_cts_clock_before.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies {VDD VSS} legal

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_report $reports/5_cts_clock.txt
stage_report 5_cts $reports

set taps [open $reports/5_cts_slice_clocks.txt w]
foreach inst $slices {
  set name [$inst getName]
  foreach corner $corners {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/$cts_slice_clock_pin] vertices] 0] rise]
    puts $taps [format "%-10s %-3s clock pin at %6.1f ps" $name $corner \
                  [sta::time_sta_ui [dict get $times clk $corner]]]
  }
}
foreach corner $corners {
  puts $taps [format "registers  %-3s mean arrival %6.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $taps

write_db $build_dir/5_cts.odb
