# ============================================================================
# flat_timing.tcl : top and slices timed flat in one corner
# ============================================================================

# Run by tools/check_flat_timing.py in sta, once for each mode and corner.
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set work       $::env(FLAT_WORK)
set results    $::env(FLAT_RESULTS)
set path_count $::env(FLAT_PATHS)
set slices     {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5}
set clock_slew_limit $::env(FLAT_CLOCK_SLEW_LIMIT)

source flow/settings/asap7.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# In shift, scan_en holds every clock gate open, and OpenSTA then finds no
# rising edge through the kit's gates, because the falling arc's condition
# disables the default arc. The condition is taken out of a copy of each
# sequential library, so that gated flops stay timed.
sta::suppress_msg 1212
foreach lib [corner_libs $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib $work/[file tail $lib]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $lib
}
read_liberty $bank_lib

# The slice's own netlist is linked as the module dsc_slice of every copy.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dsc_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each level's SPEF names its own objects, so the slice's is read once for
# each copy under that copy's path. A flat layout's SPEF may use another
# divider, which is read as written.
proc read_level_spef {file args} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

set estimate [expr {$::env(FLAT_TOP_SPEF) eq ""}]
if {!$estimate} {
  read_level_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_level_spef $::env(FLAT_SLICE_SPEF) -path $slice
  }
}

# ----------------------------------------------------------------------------
# Parasitic coverage
# ----------------------------------------------------------------------------

# sta joins a slice's port net to the top's net only where both SPEFs meet
# on the slice pin. Where they do not, it times the loads inside the slice
# with no wire delay and no warning, and lists their driver as partially
# unannotated.
set unannotated {}
set partial     {}
set expected    {}
if {!$estimate} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set expected unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set expected partial $count
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
      lset partial end 1 [concat [lindex $partial end 1] [list $load]]
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend partial [list $driver {}]
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend unannotated $driver
    } elseif {[string trim $line] ne ""} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {[dict size $expected] != 2
      || [dict get $expected unannotated] != [llength $unannotated]
      || [dict get $expected partial] != [llength $partial]} {
    error "report_parasitic_annotation lists other counts than it states"
  }
}

# Unannotated drivers by load count
set coverage [open $work/parasitics.txt w]
set loaded   0
set unloaded 0
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name is not a pin of the design"
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    set iter [$net connected_pin_iterator]
    while {[$iter has_next]} {
      set other [$iter next]
      if {![$other is_hierarchical] && [$other is_load]} {
        incr loads
      }
    }
    $iter finish
  }
  if {$loads > 0} {
    incr loaded
    puts $coverage "unannotated $name loads $loads"
  } else {
    incr unloaded
    puts $coverage "unannotated $name no_loads"
  }
}
foreach entry $partial {
  puts $coverage "partial [lindex $entry 0] missing [join [lindex $entry 1]]"
}
close $coverage

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC in the mode under test. With parasitics the trees are built,
# so clocks propagate. Without them the clocks stay ideal.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built [expr {!$estimate}]
source $::env(FLAT_SDC)
if {!$estimate} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The banks have a typical view only, and the slice's constraints give them
# twice the cell derate. The top's SDC does not see them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $results w]
puts $out "instances [llength [get_cells -hierarchical *]]"
puts $out "estimate $estimate"
if {$estimate} {
  puts $out "parasitics_loaded none"
  puts $out "parasitics_unloaded none"
  puts $out "parasitics_partial none"
} else {
  puts $out "parasitics_loaded $loaded"
  puts $out "parasitics_unloaded $unloaded"
  puts $out "parasitics_partial [llength $partial]"
}

# Slice pins other than the clock, by direction
set edge_in  {}
set edge_out {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend edge_in $pin
    } else {
      lappend edge_out $pin
    }
  }
}
puts $out "edge_pins [llength $edge_in] [llength $edge_out]"

# Worst slack over every endpoint, then over paths that cross the slice edge
# into a slice and out of one.
set sides {min}
if {$corner eq "SS"} {
  set sides {max min}
}
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $out "worst_$check [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  foreach {direction pins} [list into $edge_in out_of $edge_out] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $out "edge_${check}_$direction none"
    } else {
      puts $out "edge_${check}_$direction [format %.2f [get_property [lindex $ends 0] slack]]"
    }
  }
}

# Clock slew at the slices' root buffers, driven by the top's tree, the
# worst slew at any register clock pin, and the worst at any pin of the
# clock network: buffers, gates, muxes, lockup latches and register clock
# pins, the slices' own trees included.
if {!$estimate} {
  set root_worst 0.0
  set root_pin   none
  foreach slice $slices {
    foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
      if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $root_worst} {
        set root_worst $slew
        set root_pin   [get_full_name $pin]
      }
    }
  }
  if {$root_pin eq "none"} {
    error "no clock root buffer found inside the slices"
  }
  puts $out "slice_root_slew [format %.2f $root_worst] $root_pin"
  set clock_worst 0.0
  set clock_pin   none
  set clock_pins  [all_registers -clock_pins]
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_worst} {
      set clock_worst $slew
      set clock_pin   [get_full_name $pin]
    }
  }
  puts $out "clock_pin_slew [format %.2f $clock_worst] $clock_pin [llength $clock_pins]"
  set tree_worst 0.0
  set tree_pin   none
  set tree_count 0
  set tree_over  {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    incr tree_count
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
      lappend tree_over [list $slew [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
    }
    if {$slew > $tree_worst} {
      set tree_worst $slew
      set tree_pin   [get_full_name $pin]
    }
  }
  puts $out "clock_tree_slew [format %.2f $tree_worst] $tree_pin $tree_count"
  set listing [open $work/clock_slew.txt w]
  puts $listing "# clock network pins over $clock_slew_limit ps, [llength $tree_over] of $tree_count"
  foreach entry [lsort -real -decreasing -index 0 $tree_over] {
    puts $listing [format "%8.1f  %s  %s" {*}$entry]
  }
  close $listing
}
close $out

foreach side $sides {
  puts "==== worst paths ($side)"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap input_pins} -digits 1
  puts "==== worst paths into the slices ($side)"
  report_checks -path_delay $side -through $edge_in -group_path_count $path_count \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -through $edge_in -group_path_count 1 -digits 1
  puts "==== worst paths out of the slices ($side)"
  report_checks -path_delay $side -through $edge_out -group_path_count $path_count \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -through $edge_out -group_path_count 1 -digits 1
}
puts "FLAT_TIMING_DONE"
