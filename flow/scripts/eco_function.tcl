# ============================================================================
# eco_function.tcl : changed logic patched into the routed database
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan_trace.tcl
set start_dir  $::env(TOP_START)
set patch_file $::env(ECO_PATCH)
read_db $start_dir/7_eco.odb
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_flow

set route_retry_log      $build_dir/logs/6_function.log
set route_retry_attempts 6
source flow/scripts/route_retry.tcl

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set stream [open $patch_file]
set patch {}
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend patch $line
  }
}
close $stream

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}
proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

set removed   {}
set added     {}
set new_nets  {}
set endpoints {}
foreach command $patch {
  switch -- [lindex $command 0] {
    remove {
      set inst [$block findInst [lindex $command 1]]
      if {$inst eq "NULL"} {
        error "eco: instance [lindex $command 1] is not in the database"
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    net {
      set name [lindex $command 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      odb::dbNet_create $block $name
      lappend new_nets $name
      dict set touched $name 1
    }
    cell {
      lassign $command - name master_name origin
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
      }
      odb::dbInst_create $block $master $name
      lappend added [list $name $master_name $origin]
    }
    connect {
      lassign $command - inst_name pin net_name
      set iterm [find_iterm $inst_name $pin]
      set net [find_net $net_name]
      if {![string match eco11_cell_* $inst_name]} {
        touch [$iterm getNet]
        lappend endpoints "$inst_name/$pin"
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    port {
      error "eco: the patch changes port [lindex $command 1], which this stage does not take"
    }
    default {
      error "eco: unknown patch command [lindex $command 0]"
    }
  }
}

# Nets that lost every pin go with their drivers.
set deleted_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr deleted_nets
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net $name has $drivers drivers after the patch"
  }
}
puts "eco: [llength $removed] cells removed, [llength $added] added, [llength $new_nets] nets created, $deleted_nets deleted"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it drives, found
# from the endpoints backwards, and is then legalized with every other cell
# locked.
set new_cells [lmap item $added {lindex $item 0}]
set places [dict create]
for {set pass 0} {$pass < [llength $new_cells] + 1} {incr pass} {
  set moved 0
  foreach name $new_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {$other eq $inst || [$load isOutputSignal]} {
          continue
        }
        if {[dict exists $places [$other getName]]} {
          lassign [dict get $places [$other getName]] x y
        } elseif {![string match eco11_cell_* [$other getName]]} {
          lassign [$other getLocation] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] && ![dict exists $places $name]} {
      dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
foreach name $new_cells {
  if {![dict exists $places $name]} {
    error "eco: $name drives nothing placed"
  }
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco11_cell_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------

# The new cones come from synthesis without the flow's timing repair, so
# they are sized and buffered here, with every cell of the 1.0 layout held
# as it is. New buffers are then legalized with those cells locked.
# Each 1.0 cell's master and connections before the repair: a cell that
# the repair gives another size, or other connections, is changed logic too.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] $pins]
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    dict set before_repair [$inst getName] [cell_state $inst]
  }
}

set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco11_cell_*]
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max -digits 1
unset_dont_touch [get_cells *]

# What sizing leaves is buffered. The 1.0 cells keep their footprints
# and pins, so their wires stay valid.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
  -skip_pin_swap -skip_buffer_removal
report_worst_slack -max -digits 1

# The kit's Liberty has no cell footprints, so -match_cell_footprint holds
# no 1.0 cell to its size: the trial of final-slice-eco-2 resized 57 of
# them, 14 to a larger drive, whose pins then no longer met their wires,
# and its route ended on M1 violations beside them. A change of threshold
# voltage alone keeps the layout (the kit's R, L and SL cells share it) and
# the wires. A cell of another size is set free in legalization, and the
# nets of every 1.0 cell of another size or other connections are routed
# again.
set resized_cells {}
set vt_swaps 0
set repinned_cells 0
foreach name [dict keys $before_repair] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the repair removed the 1.0 cell $name"
  }
  lassign [dict get $before_repair $name] old_master old_pins
  lassign [cell_state $inst] new_master new_pins
  set changed 0
  if {$old_master ne $new_master} {
    if {[regsub {_(R|L|SL)$} $old_master {}] eq [regsub {_(R|L|SL)$} $new_master {}]} {
      incr vt_swaps
    } else {
      lappend resized_cells $name
      $inst setPlacementStatus PLACED
      set changed 1
    }
  }
  if {$old_pins ne $new_pins} {
    incr repinned_cells
    set changed 1
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "eco: the repair resized [llength $resized_cells] 1.0 cells, changed the threshold voltage of\
      $vt_swaps and the connections of $repinned_cells"
detailed_placement

foreach inst $held {
  $inst setPlacementStatus PLACED
}

set displacement 0.0
set worst_move 0.0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  lassign [$inst getLocation] placed_x placed_y
  set move [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set displacement [expr {$displacement + $move}]
  set worst_move [expr {max($worst_move, $move)}]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && $name ni $resized_cells
      && [lindex [dict get $before_cells $name] 0] ne [$inst getLocation]} {
    error "eco: unchanged cell $name moved in legalization"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
}
puts [format "eco: new cells legalized %.1f um from their loads' mean place in total, %.1f um at most" \
        $displacement $worst_move]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets routed again or for the first time ($rerouted had wires)"
global_route -end_incremental

# The router takes the changed nets first. In final-slice-eco-2 it was down
# to one violation after 7 of its 64 iterations, and then spent an hour on
# the last two (M1 beside new cells' pins). The first pass therefore stops
# early, and each violation left is taken by a round of its own: the new
# cells within a micron of it are moved a row and legalized with a padding
# of two sites, every other cell held, and the nets of those cells and of
# the violation lose their wires and are routed again. A violation that the
# report names in a way this script does not read stops the stage.
set eco_route_iterations 16
set eco_route_rounds     3
set eco_route_padding    2

proc route_violations {report} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
    lappend found [list $x0 $y0 $x1 $y1 $layer $nets]
  }
  if {[llength $found] != $count} {
    error "eco: $report holds $count violations, of which [llength $found] were read"
  }
  return $found
}

set route_rounds_run 0
set cells_moved_for_route {}
for {set round 0} {1} {incr round} {
  file delete -force $reports/6_function_drc.rpt
  detailed_route \
    -output_drc $reports/6_function_drc.rpt \
    -droute_end_iter $eco_route_iterations \
    -verbose 1
  set left [route_violations $reports/6_function_drc.rpt]
  puts "eco: route round $round ends with [llength $left] violations"
  if {![llength $left] || $round == $eco_route_rounds} {
    break
  }
  incr route_rounds_run
  global_route -start_incremental
  set reroute [dict create]
  set movers  [dict create]
  foreach violation $left {
    lassign $violation x0 y0 x1 y1 layer nets
    puts "eco: violation on $layer at ($x0 $y0) - ($x1 $y1), nets $nets"
    foreach name $nets {
      if {[$block findNet $name] ne "NULL"} {
        dict set reroute $name 1
      }
    }
    set lx [expr {round(($x0 - 1.0) * $dbu)}]
    set ly [expr {round(($y0 - 1.0) * $dbu)}]
    set ux [expr {round(($x1 + 1.0) * $dbu)}]
    set uy [expr {round(($y1 + 1.0) * $dbu)}]
    foreach inst [$block getInsts] {
      if {[dict exists $before_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        dict set movers [$inst getName] 1
      }
    }
  }
  if {[dict size $movers]} {
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set moving {}
    foreach name [dict keys $movers] {
      set inst [$block findInst $name]
      lappend moving $inst
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + $row_height}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set reroute [[$iterm getNet] getName] 1
        }
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set_placement_padding -instances $moving -left $eco_route_padding -right $eco_route_padding
    detailed_placement
    set_placement_padding -instances $moving -left 0 -right 0
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
      lassign [$inst getLocation] x y
      lappend cells_moved_for_route [format "%s to (%.3f %.3f)" [$inst getName] \
                                       [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts "eco: [llength $moving] new cells moved beside the violations: [dict keys $movers]"
  }
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round [expr {$round + 1}] routes [dict size $reroute] nets again"
  global_route -end_incremental
}
set violations [llength [route_violations $reports/6_function_drc.rpt]]
if {$violations} {
  error "eco: the incremental route ends with $violations violations after $route_rounds_run rounds of its own"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted after the incremental route"
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

set fill_masters {}
foreach cell $fill_cells {
  foreach vt $vt_list {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement -verbose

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
  error [format "eco: rows hold %.1f um2 and cells cover %.1f um2" \
           [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
}

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

if {[info exists scan_chain_count]} {
  trace_chains $scan_chain_count scan_lockup_ $build_dir/scan_chains.txt
  puts "eco: $scan_chain_count scan chains traced"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $reports/6_function_changes.txt w]
puts $record "# Cells and nets changed by flow/scripts/eco_function.tcl on $start_dir/7_eco.odb"
puts $record [format "%-34s %8d" "endpoints reconnected" [llength $endpoints]]
puts $record [format "%-34s %8d" "cells removed" [llength $removed]]
puts $record [format "%-34s %8d" "cells added" [llength $added]]
puts $record [format "%-34s %8d" "nets created" [llength $new_nets]]
puts $record [format "%-34s %8d" "nets deleted" $deleted_nets]
puts $record [format "%-34s %8d" "nets routed (new or changed)" [dict size $touched]]
puts $record [format "%-34s %8.1f" "legalization, total (um)" $displacement]
puts $record [format "%-34s %8.1f" "legalization, largest (um)" $worst_move]
puts $record [format "%-34s %8d" "1.0 cells resized by the repair" [llength $resized_cells]]
puts $record [format "%-34s %8d" "1.0 cells of another Vt" $vt_swaps]
puts $record [format "%-34s %8d" "1.0 cells with other connections" $repinned_cells]
puts $record [format "%-34s %8d" "route rounds on violations left" $route_rounds_run]
puts $record ""
foreach name $resized_cells {
  set inst [$block findInst $name]
  puts $record "resized $name [lindex [dict get $before_repair $name] 0] -> [[$inst getMaster] getName]"
}
foreach line $cells_moved_for_route {
  puts $record "moved for the route: $line"
}
foreach pin $endpoints {
  puts $record "endpoint $pin"
}
foreach item $removed {
  puts $record "removed [lindex $item 0] [lindex $item 1]"
}
foreach item $added {
  lassign $item name master_name origin
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s at (%.3f %.3f) for %s" $name $master_name \
                  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $origin]
}
close $record
puts "eco: $reports/6_function_changes.txt written"
