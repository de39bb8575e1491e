# ============================================================================
# parasitics.tcl : extraction of routed wires and vias
# ============================================================================

# The technology LEF gives the cuts no resistance, so extraction would count
# every via as a short. Each cut takes the kit's value from its RC file
# (kilohm there, ohm in the database) before the wires are extracted.
proc extract_routed {} {
  global set_rc platform_dir
  set tech [ord::get_db_tech]
  set stream [open $set_rc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohm]} {
      [$tech findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
    }
  }
  close $stream
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
