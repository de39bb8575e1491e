# ============================================================================
# handoff.tcl : a level's views for integration, one corner
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set source   $::env(HANDOFF_SOURCE)
set out_dir  $::env(HANDOFF_DIR)
read_db $build_dir/$source.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source flow/scripts/read_sdc.tcl
source $set_rc

set corner     [lindex $corners 0]
set corner_tag [string toupper $corner]

# Extraction leaves the timer without the wires, so they are read back.
extract_routed
write_spef $out_dir/${level}_$corner_tag.spef
read_spef $out_dir/${level}_$corner_tag.spef

# Clock insertion per clock, from the clock port to every clock pin of a
# register, latch or bank, with the extracted wires of this corner.
sta::redirect_file_begin $out_dir/${level}_$corner_tag.latency.rpt
puts "clock insertion of $level at $corner_tag, ps, from $source (handoff.tcl)"
report_clock_latency -include_internal_latency -digits 1
sta::redirect_file_end

# The slice's abstract and models are its partition views (Makefile), so
# only its SPEF, clock insertion, netlist and constraints are written here.
if {[info exists ::env(HANDOFF_MODELS)] && !$::env(HANDOFF_MODELS)} {
  if {$corner eq "ss"} {
    write_verilog $out_dir/$level.v
    write_sdc -no_timestamp $out_dir/$level.sdc
    puts "handoff: $level.v and $level.sdc written"
  }
  puts "handoff: $corner_tag SPEF and clock insertion written"
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The SDC leaves out its driving cells under TIMING_MODEL, and the model
# takes the kit's slew limit on its inputs.
set model_file $out_dir/${level}_$corner_tag.lib
write_timing_model -library_name ${level}_$corner_tag -cell_name $level $model_file
set kit_lib [lindex [corner_libs $corner_tag] 0]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [exec zcat -f $kit_lib] -> kit_slew]} {
  error "handoff: no default_max_transition in $kit_lib"
}
set stream [open $model_file]
set model [read $stream]
close $stream
if {![regsub {(library\s*\([^)]*\)\s*\{\n)} $model "\\1  default_max_transition : $kit_slew ;\n" model]} {
  error "handoff: no library group in $model_file"
}
set stream [open $model_file w]
puts -nonewline $stream $model
close $stream

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Every layer that holds shapes is blocked whole in the abstract, so that
# nothing is routed across the top. The constraints are written as the
# timer holds them in func, with every helper resolved.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  write_verilog $out_dir/$level.v
  write_sdc -no_timestamp $out_dir/$level.sdc
  puts "handoff: $level.lef, $level.v and $level.sdc written"
}

# ----------------------------------------------------------------------------
# The top's own timing at its ports, per clock
# ----------------------------------------------------------------------------

# write_timing_model gives each output one arc per launching clock, from the
# latest path at the port, and an integrating timer reads it for hold as
# well. The top's own arrivals at each output, earliest and latest, and each
# input's setup and hold requirement are written here per clock, on the
# model's terms: no derate, no clock uncertainty, and each clock's edge at
# its port. tools/view_arcs.py adds the early arcs from them and compares
# the finished model with them. This runs after the SDC is written, which
# must keep the constraints as read.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set clock_port [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "handoff: clock [get_name $clock] has [llength $sources] sources, and its arcs name one port"
  }
  dict set clock_port [get_name $clock] [get_full_name [lindex $sources 0]]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_port]} {
    lappend data_inputs $port
  }
}
set own_rows {}

# Outputs take every path that the timer holds at the port, per launching
# clock and edge, as the model does, so that no exception at the port hides
# one. A path from a data input is a feedthrough, which the model holds in a
# combinational arc that view_arcs.py refuses.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set feedthroughs {}
foreach port [all_outputs] {
  set name     [get_full_name $port]
  set vertex   [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals [dict create]
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # A tag reads "index corner transition clock edge ...".
        lassign [$path tag] - - - clock mark
        if {![dict exists $clock_port $clock]} {
          continue
        }
        set start [[$path start_path] pin]
        if {[$start is_top_level_port] && [get_full_name $start] ni [dict values $clock_port]} {
          lappend feedthroughs $name
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set key  [list $clock $edge $side $rf]
        if {![dict exists $arrivals $key]
            || ($side eq "max" && $time > [dict get $arrivals $key])
            || ($side eq "min" && $time < [dict get $arrivals $key])} {
          dict set arrivals $key $time
        }
      }
      $paths finish
    }
  }
  foreach clock [dict keys $clock_port] {
    set edges [lsort -unique [lmap key [dict keys $arrivals [list $clock *]] {lindex $key 1}]]
    if {[llength $edges] > 1} {
      error "handoff: $name is launched on both edges of $clock, which view_arcs.py takes as one arc"
    }
    foreach side {max min} kind {late early} {
      set row [list $name $kind [dict get $clock_port $clock]]
      foreach rf {rise fall} {
        set key [list $clock [lindex $edges 0] $side $rf]
        lappend row [expr {[dict exists $arrivals $key] ? [format %.3f [dict get $arrivals $key]] : "-"}]
      }
      if {[lindex $row 3] ne "-" || [lindex $row 4] ne "-"} {
        lappend own_rows $row
      }
    }
  }
}
if {[llength $feedthroughs]} {
  puts "handoff: outputs reached from inputs: [lsort -unique $feedthroughs]"
}

# Inputs start from a zero input delay without a clock, as the model's do,
# so that the exceptions between clocks leave them alone. The SDC's own
# input delays have reference pins and can't be removed, so the paths they
# start are cut. The requirement is the model's: arrival less the capture
# clock's latency plus the check's margin, and the reverse for hold, the
# worst over every endpoint with a capture clock.
sta::set_use_default_arrival_clock 1
set_input_delay 0 -add_delay $data_inputs
set_false_path -from [all_clocks]
# Each search below warns once that clk and hclk have no common period.
# Their crossings are bounded or cut by the SDC, so the warning is silenced.
suppress_message STA 1010
foreach port $data_inputs {
  set name  [get_full_name $port]
  set worst [dict create]
  foreach side {max min} {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set target [$end target_clk]
        if {$target eq "NULL" || $target eq "" || [$end is_output_delay]} {
          continue
        }
        if {[dict exists $clock_port [lindex [[$end path] tag] 3]]} {
          error "handoff: a clocked input delay at $name survived the cut"
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin  [sta::time_sta_ui [$end margin]]
        set value   [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        set key     [list [get_name $target] $side $rf]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
  }
  foreach clock [dict keys $clock_port] {
    foreach side {max min} kind {setup hold} {
      set row [list $name $kind [dict get $clock_port $clock]]
      foreach rf {rise fall} {
        set key [list $clock $side $rf]
        lappend row [expr {[dict exists $worst $key] ? [format %.3f [dict get $worst $key]] : "-"}]
      }
      if {[lindex $row 3] ne "-" || [lindex $row 4] ne "-"} {
        lappend own_rows $row
      }
    }
  }
}

set own [open $build_dir/${level}_$corner_tag.ports.tsv w]
puts $own "# [clock format [clock seconds] -format %Y-%m-%d] handoff.tcl: own timing of $level at $corner_tag from $source, ps"
puts $own "port\tkind\tclock\trise\tfall"
foreach row $own_rows {
  puts $own [join $row \t]
}
close $own
puts "handoff: $corner_tag own timing written, [llength $own_rows] rows"
puts "handoff: $corner_tag model written"
