# ============================================================================
# abstract.tcl : slice abstract and timing model of one corner
# ============================================================================

source flow/scripts/load.tcl
set views_dir $::env(VIEWS_DIR)
set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb

# A view of the built tree carries its insertion delay, and one of the
# routed slice its extracted wires.
if {![string match {[1-4]_*} $source]} {
  set ::clock_tree_built 1
}
source flow/scripts/read_sdc.tcl
source $set_rc
set corner     [lindex $corners 0]
set corner_tag [string toupper $corner]
# Extraction leaves the timer without the wires' parasitics, so they are
# written and read back before the model is taken. Without them the models
# of route-1 gave an insertion delay 33 to 60 ps short of the slice's own
# routed timing.
# A routed source (6_* or 7_*) is extracted. Up to route-5 of the top the
# views came from 7_eco with placement estimates, since only 6_* sources
# were extracted: reg_rdata[17]'s arc then read 375.9 ps at SS against
# 343.2 ps on the extracted slice.
if {[string match {[67]_*} $source]} {
  source flow/scripts/parasitics.tcl
  extract_routed
  write_spef $build_dir/${source}_$corner_tag.spef
  read_spef $build_dir/${source}_$corner_tag.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner_tag -cell_name $level $views_dir/${level}_$corner_tag.lib

# ----------------------------------------------------------------------------
# The slice's own timing at its ports, early and late
# ----------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, from the
# latest path at the port, and the top reads it for hold as well: at route-5
# the top's hold through the views was about 90 ps optimistic out of the
# slices. The slice's own arrivals at each output, earliest and latest, and
# each input's setup and hold requirement are written here, on the same
# terms as the model: no derate, no clock uncertainty, and the clock's edge
# at the clock port. tools/view_arcs.py adds the early arcs to the model
# from them and compares the finished view with them.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set clock_sources {}
foreach source_pin [get_property [lindex [all_clocks] 0] sources] {
  lappend clock_sources [get_full_name $source_pin]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}
set own [open $views_dir/${level}_$corner_tag.ports.tsv w]
puts $own "# [clock format [clock seconds] -format %Y-%m-%d] abstract.tcl: own timing of $level at [string toupper $corner] from $source, ps"
puts $own "port\tkind\trise\tfall"

# Paths that start at an input, with no input delay, as the model takes them.
# The requirement is the model's: arrival less the capture clock's latency
# plus the register's setup time, and the reverse for hold.
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
proc own_requirement {end side} {
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set latency [sta::time_sta_ui [$end target_clk_delay]]
  set margin  [sta::time_sta_ui [$end margin]]
  if {$side eq "max"} {
    return [expr {$arrival - $latency + $margin}]
  }
  return [expr {$latency - $arrival + $margin}]
}
foreach port $data_inputs {
  foreach side {max min} kind {setup hold} {
    set row [list [get_full_name $port] $kind]
    foreach rf {rise fall} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check]} {
          continue
        }
        set value [own_requirement $end $side]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      lappend row [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    }
    if {[lindex $row 2] ne "-" || [lindex $row 3] ne "-"} {
      puts $own [join $row \t]
    }
  }
}

# Paths that end at an output start at a clocked element only.
set_false_path -from $data_inputs
foreach port [all_outputs] {
  foreach side {max min} kind {late early} {
    set row [list [get_full_name $port] $kind]
    foreach rf {rise fall} {
      set end [lindex [find_timing_paths -path_delay $side -${rf}_to $port -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        lappend row -
      } else {
        # The launching edge's time is read from the path's report, as the
        # path end gives none: the model counts from that edge too. The
        # report frees the path end, so its arrival is taken first.
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        # with_output_to_variable runs its body in a procedure of its own.
        with_output_to_variable report \
          [list report_checks -path_delay $side -${rf}_to $port -format full -digits 3]
        if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $report -> edge]} {
          error "abstract: no launching edge in the path to [get_full_name $port]"
        }
        lappend row [format %.3f [expr {$arrival - $edge}]]
      }
    }
    puts $own [join $row \t]
  }
}
close $own

# The model states no slew limit on its inputs, so the top neither repaired
# nor checked a 1,841 ps slew at three slice pins (route-2). It takes the
# kit's cell limit.
set kit_lib [lindex [corner_libs $corner_tag] 0]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [exec zcat -f $kit_lib] -> kit_slew]} {
  error "abstract: no default_max_transition in $kit_lib"
}
set model_file $views_dir/${level}_$corner_tag.lib
set stream [open $model_file]
set model [read $stream]
close $stream
if {![regsub {(library\s*\([^)]*\)\s*\{\n)} $model "\\1  default_max_transition : $kit_slew ;\n" model]} {
  error "abstract: no library group in $model_file"
}
set stream [open $model_file w]
puts -nonewline $stream $model
close $stream

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The top may route over a slice on M6 inside the reserved bands and on M7.
# The slice's own blockages over the bands are dropped, and obstructions on
# M1 to M5, and on M6 outside the bands, keep the top out of the rest.
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer_name} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set low [$die yMin]
  foreach band [reserved_bands $die_height] {
    set band_low [expr {round([lindex $band 0] * $dbu)}]
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $low [$die xMax] $band_low
    set low [expr {round([lindex $band 1] * $dbu)}]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $low [$die xMax] [$die yMax]
  write_abstract_lef $views_dir/$level.lef
}
