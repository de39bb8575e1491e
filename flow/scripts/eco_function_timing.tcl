# ============================================================================
# eco_function_timing.tcl : slack of one routed database at SS and FF
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
set source_dir $::env(TIMING_SOURCE)
set stage      $::env(TIMING_STAGE)
read_db $source_dir/7_eco.odb
set ::clock_tree_built 1
source flow/scripts/read_sdc.tcl
source $set_rc
foreach corner $corners {
  read_spef -corner $corner $source_dir/7_eco.spef
}

# The stages' own summary, with setup at FF beside it
set reports $build_dir/reports
file mkdir $reports
stage_report $stage $reports
set summary [open $reports/${stage}_slack.txt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    puts $summary [format "%-5s %-2s %9.1f %9.1f" $check [string toupper $corner] \
                     [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                     [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $summary
