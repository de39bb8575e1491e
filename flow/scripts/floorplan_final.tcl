# ============================================================================
# floorplan_final.tcl : final netlist on the base slice's floorplan
# ============================================================================

source flow/scripts/load.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
source flow/scripts/read_sdc.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/scripts/scan_replace.tcl

# ----------------------------------------------------------------------------
# Base floorplan
# ----------------------------------------------------------------------------

# The base's power grid database is read into a database of its own. Nothing
# is written back to it.
set base_odb $::env(BASE_DIR)/3_pdn.odb
set base_db  [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base [[$base_db getChip] getBlock]

# Die, core, rows, tracks, vias, blockages and supply wiring
proc floorplan_items {block} {
  set items [dict create]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  dict lappend items outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  dict lappend items outline "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

  foreach row [$block getRows] {
    dict lappend items rows [list [$row getName] [[$row getSite] getName] [$row getOrigin] \
                               [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }

  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns "x [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns "y [$grid getGridPatternY $i]"
    }
    dict lappend items tracks [list [[$grid getTechLayer] getName] $patterns]
  }

  foreach via [$block getVias] {
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict lappend items vias [list [$via getName] [lsort $shapes]]
  }

  foreach bterm [$block getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] [lsort $shapes]]
    }
    dict lappend items pins [list [$bterm getName] [$bterm getSigType] [$bterm getIoType] [lsort $pins]]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind banks
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      continue
    }
    dict lappend items $kind [list [$inst getName] [$master getName] [$inst getOrient] \
                                [$inst getLocation] [$inst getPlacementStatus]]
  }

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict lappend items blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                    [$blockage isSoft] [$blockage getMaxDensity]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend items obstructions [list [[$box getTechLayer] getName] \
                                       [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set shape [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        } else {
          set shape [[$box getTechLayer] getName]
        }
        dict lappend items supplies [list [$net getName] [$net getSigType] [$swire getWireType] $shape \
                                       [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }

  foreach kind [dict keys $items] {
    dict set items $kind [lsort [dict get $items $kind]]
  }
  return $items
}

# ----------------------------------------------------------------------------
# Taps and supplies named ahead of the DEF
# ----------------------------------------------------------------------------

# In floorplan mode the DEF reader places only the instances, pins and
# special nets that the block already has, and skips the rest with a
# warning. The base's taps and supply nets are therefore created first.
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    continue
  }
  if {[$block findInst [$inst getName]] ne "NULL"} {
    error "floorplan: the final netlist already has an instance [$inst getName]"
  }
  odb::dbInst_create $block [$db findMaster [$master getName]] [$inst getName]
}

foreach net [$base getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set supply [odb::dbNet_create $block [$net getName]]
  $supply setSpecial
  $supply setSigType [$net getSigType]
  foreach bterm [$net getBTerms] {
    set port [odb::dbBTerm_create $supply [$bterm getName]]
    $port setSigType [$bterm getSigType]
    $port setIoType [$bterm getIoType]
    $port setSpecial
  }
}

# ----------------------------------------------------------------------------
# Floorplan DEF
# ----------------------------------------------------------------------------

# The copy loses its logic cells and every net without a port, so that the
# DEF holds only the floorplan, the ports' nets and the supply wiring.
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$base getNets] {
  if {![$net isSpecial] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
set floorplan_def $build_dir/base_floorplan.def
odb::write_def $base $floorplan_def

# Signal connections of the final netlist, which the DEF must not change
proc connections {block} {
  set pairs {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pairs "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pairs "[$net getName] [$bterm getName]"
    }
  }
  return [lsort $pairs]
}
set netlist_before [connections $block]

read_def -floorplan_initialize $floorplan_def

if {[connections $block] ne $netlist_before} {
  error "floorplan: the floorplan DEF changed the final netlist's connections"
}

# DEF knows FIXED only, which reads back as FIRM.
foreach inst [$base getInsts] {
  [$block findInst [$inst getName]] setPlacementStatus [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Comparison with the base
# ----------------------------------------------------------------------------

# Every item of the base's floorplan must have come over unchanged, and the
# final block may hold no other. The stage stops on any difference.
set base_items  [floorplan_items $base]
set final_items [floorplan_items $block]
set report [open $build_dir/reports/floorplan_base.txt w]
puts $report "base database  $base_odb"
puts $report [format "%-14s %8s %8s %8s" item base final differing]
set faults {}
foreach kind {outline rows tracks vias pins banks taps blockages obstructions supplies} {
  set base_list  [expr {[dict exists $base_items $kind] ? [dict get $base_items $kind] : {}}]
  set final_list [expr {[dict exists $final_items $kind] ? [dict get $final_items $kind] : {}}]
  set differing {}
  if {$base_list ne $final_list} {
    foreach item $base_list {
      if {[lsearch -exact -sorted $final_list $item] < 0} {
        lappend differing "base only: $item"
      }
    }
    foreach item $final_list {
      if {[lsearch -exact -sorted $base_list $item] < 0} {
        lappend differing "final only: $item"
      }
    }
  }
  puts $report [format "%-14s %8d %8d %8d" $kind [llength $base_list] [llength $final_list] [llength $differing]]
  foreach item [lrange $differing 0 9] {
    lappend faults "$kind, [string range $item 0 200]"
  }
}
close $report
if {[llength $faults]} {
  error "floorplan: the final block differs from the base floorplan:\n  [join $faults "\n  "]"
}
puts "floorplan: outline, rows, tracks, pins, banks, taps, blockages and grid equal the base's"

odb::dbDatabase_destroy $base_db

source flow/scripts/utilization.tcl

write_db $build_dir/3_pdn.odb
