# ============================================================================
# cts.tcl : clock tree, bank clocks and repair after the tree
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

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M6 and mostly on M5, which has 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which reaches them well
# before the registers and costs hold buffers on every bank output. Their
# clock pins come off here and join the register tree below.
set late_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $cts_late_masters} {
    lappend late_macros $inst
    [$inst findITerm $cts_late_clock_pin] disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own, a twin of the leaf buffer that clocks
# the register beside its pins (found behind its anchor input through
# buffers and inverters), fed from the same net and placed at its clock pin.
# The macro then sits at the registers' level of the tree without a long
# leaf wire.
foreach inst $late_macros {
  set net [[$inst findITerm $cts_late_anchor_pin] getNet]
  set register ""
  while {$register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: no register found behind [$inst getName]/$cts_late_anchor_pin"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set register $driver
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }

  set leaf_net [[$register findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts: [$register getName] is not clocked from a tree buffer"
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]

  set clock_pin [$inst findITerm $cts_late_clock_pin]
  set pin_box   [$clock_pin getBBox]
  set name      [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_clock
  set buffer    [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set buffer_net [odb::dbNet_create $block $name]
  $buffer_net setSigType CLOCK
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  puts "cts: [$inst getName] clocked beside [$register getName] from [$parent_net getName]"
}

# ----------------------------------------------------------------------------
# Legal placement and constraints on the built tree
# ----------------------------------------------------------------------------

detailed_placement
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
estimate_parasitics -placement

set reports $build_dir/reports
clock_report $reports/5_cts_clock_before.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at SS with a margin for routing. Hold is repaired at
# every corner with a margin that covers the difference to extracted
# parasitics and leaves the slice its own 6 ps.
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

write_db $build_dir/5_cts.odb
